RTL freeze
==========

The RTL is frozen at commit ``385ca9e`` (full hash
385ca9e492f66c5d5f2fad1f6c4ace6dc6cd1852): every file under ``rtl/`` as of
that commit. From here on an RTL change needs a reason from a report, a
review or a failing test, and is recorded here with it.

Runs ``lane_freeze`` and ``top_freeze`` were built from the RTL of commit
``eb4bbc4``. The one RTL change between the two commits recodes the filter's
probe-edge flops with one ``always_ff`` per way, because Icarus would not
elaborate the loop variable as an index there (``make check-x-reset``
failed). The logic is the same: the filter's co-simulation against its
version before the probe-edge flops passes (400,000 cycles), and sign-off's
rtl check of the lane's final netlist against the frozen RTL is recorded in
``signoff_lane2.rst``.

The changes before freeze
-------------------------

The first full pass (runs ``signoff_lane``, ``top_tree_views`` and
``signoff_top_partial``) called for four RTL changes. Each was checked with
the bench (``make sim-all``, all eleven runs pass after each change) and, where
the change had to keep the behaviour at the ports, with a co-simulation
against the module before the change.

.. list-table::
   :header-rows: 1

   * - report
     - change
     - check
   * - lane, setup -151.7 ps extracted from ``u_filter.probe_set`` through
       two 128-way selections of the in-flight and age flops, the victim
       choice and the classify register (``signoff_lane``)
     - the in-flight and age flops of each row's set are registered at the
       probe edge from their next state and follow inserts and returns while
       the stage holds (commit ``dd4db9b``)
     - random co-simulation of the filter against its previous version,
       400,000 cycles with the sets folded onto four: no difference; a copy
       whose held copy ignores returns gives 144 (scratch bench, not kept)
   * - lane, setup -94 ps on 301 endpoints from ``u_order.head`` through
       64-way selections of the queue to the output register
       (``signoff_lane``)
     - the row-order queue keeps its two head rows in registers, refilled
       from rows head + 2 and head + 3 (commit ``75cd311``); the reset reload
       reads rows 0 and 1 directly and selects last, after the lane's tree
       showed -52.9 ps from ``rst_n`` through the refill (commit ``eb4bbc4``)
     - ``tests/order_equivalence/run.sh``: 3 seeds of 200,000 cycles, no
       mismatch; copies with the allocation clear or the reset reload wrong
       fail it
   * - top, setup -116 ps after the tree on 4,332 endpoints, from the lanes'
       ``out_keep`` through the output stages' aligner (``top_tree_views``)
     - the output stage registers the lane's beat at its input, with one skid
       entry, and drives ``out_ready`` from a flop (commit ``3e2c325``). The
       hit latency goes from 12 to 13 edges, the limit, which uses the one
       edge of margin in the specification's latency budget
     - bench run ``bytes``: latency 13 cycles; rate figures unchanged
   * - lane structure: ``lkup_tag[5]`` constant; top constrained: 32
       lookup-queue flops without a timing arc (``signoff_lane``,
       ``signoff_top_partial``)
     - the tag is ceil(log2(``PENDING_DEPTH``)) bits wide at both levels, set
       once in ``veleta_pkg`` (commit ``2cd7899``, run ``tag_width``)
     - bench; elaboration at depths 16, 21, 32, 33 and 48

Outline
-------

The outlines that go with the frozen RTL are those of runs ``lane_freeze``
and ``top_freeze``:

- lane: 99.792 x 110.160 um (core 95.472 x 105.840 um), 53.79% starting
  utilization;
- top: 362.448 x 278.640 um, aspect 1.301, with the south band at 40 um.

The top's outline changed in this pass (from 336.960 x 259.200 um), because
its logic came out at three times the planned size; see ``top_freeze``.
