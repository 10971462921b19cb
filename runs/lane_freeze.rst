Lane on the frozen RTL
======================

Run ``lane_freeze``: the lane rebuilt from synthesis at commit ``d9fd885``
(RTL of the freeze commit ``eb4bbc4``, flow of ``d9fd885``) with
``make THREADS=8 ROUTE_PASSES=1 lane-final`` and then ``make lane-views``.
``ROUTE_PASSES=1`` again gives the router its initial pass and one repair
pass. The whole build took 100 minutes, 67 of them in the route stage.

What changed since ``lane_route2``
----------------------------------

- RTL: the filter's in-flight and age flops are registered at the probe edge,
  the row-order queue reads its head rows from registers, and the tag is
  5 bits wide (run ``rtl_freeze``).
- Every port has a buffer (``buffer_ports`` in the placement stage).
- Each SRAM clock pin has a buffer of its own, fed from the net above the
  nearest flop's leaf. The first build of this run hung the code bank's clock
  pin on that leaf, which then carried 86 fF at 108 ps of slew and clocked the
  bank 100 ps after the flops that take its data (-274.8 ps at global route,
  before repair).
- After global routing the lane is repaired for slew and capacitance too,
  and for timing, outside incremental routing, then routed globally again.
  Inside incremental routing ``repair_timing`` had stopped the first build
  with::

     [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (93, 192) usage=65535 limit=2500

- The first build after the tree also showed the queue's reset reload in the
  worst path (-52.9 ps from ``rst_n``), which the last RTL change before
  freeze took out.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS at FF
     - cells
     - utilization
   * - synthesis
     - not timed
     - not timed
     - 28,076
     - 53.79% at the floorplan
   * - placement
     - -3.0 ps
     - not timed
     - 29,873 (10.8% SLVT)
     - 61.4%
   * - clock tree, repaired
     - -15.4 ps
     - +6.3 ps
     - 31,822
     - 65.2%
   * - global route, before repair
     - -227.9 ps
     - -30.4 ps
     - 31,822
     - 65.2%
   * - global route, repaired and routed again
     - -80.2 ps
     - -14.1 ps
     - 32,101
     - 65.5%
   * - extracted, final
     - -74.9 ps (TNS -2.55 ns)
     - -8.5 ps
     - 32,101
     - 65.5%

The router's initial pass took 24 minutes on 8 threads and left 17,693
violations, the repair pass 3,861 (5,366 in ``lane_route2``). Clock latency is
289 ps and skew 122 ps at SS, extracted.

The worst extracted setup paths now start at the code banks and run through
the set hash and the 128-way selection into the new probe-edge flops, and
into the queue's entry flops::

   u_filter.probe_in_flight[1]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1171.28 1246.15  -74.87 (VIOLATED)
   u_order.queue_entry[258]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1181.04 1217.92  -36.88 (VIOLATED)
   u_filter.in_flight[220]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1209.88 1242.59  -32.71 (VIOLATED)

At global route, before repair, the same path showed its cause: the 384
in-flight and age flops lie spread over the lane, and the selection's wires
(a BUFx2 at 118 ps, an AND3x1 into 15 fF at 132 ps) cost more than its logic.
The hold misses are SRAM data and address inputs, whose clock now comes
through its own buffer, some 70 ps after the flops that launch into them.

The B0 margin was measured on the final database with its SPEF at SS, in a
scratch OpenROAD session (``sta::find_timing_paths`` from the cells named,
to every ``u_classify`` endpoint):

.. list-table::
   :header-rows: 1

   * - from
     - classify endpoints
     - worst slack
   * - the filter regfiles (``u_filter.g_copy*.u_macro``)
     - 6
     - +185.5 ps
   * - the probe registers (``u_filter.probe_*``)
     - 99
     - +46.9 ps at ``u_classify.class_insert_way[1]``

Change (a) adds logic to the victim choice that both paths pass through, so
the binding figure is 46.9 ps, under the 120 ps to keep.

Not done in this run: an ECO for the last setup and hold misses, and more
router passes.
