Lane signed off: electrical repair on the routed lane
=====================================================

Run ``lane_eco_electrical``: the lane of run ``lane_fanout_hold`` taken again
from its ECO stage in the same build folder with ``make lane THREADS=8`` at the
commit of this record. The global route stage ran again, because its script
changed at the top only, and wrote a database byte for byte equal to the one
before, so routing was not run again. Sign-off ``signoff_lane9``:
``signoff run signoff/veleta_lane.toml -j 8 --record`` (24 minutes).

Cause and fix
-------------

``signoff_lane8`` left electrical open on three pins over the 320 ps slew limit
and one output over its capacitance limit. All of them sit on three nets that
routing made longer than their global routes:

- ``net2306``, a BUFx5 driving 22 XNOR gates of the set hash spread over the
  whole lane (326 ps at the far ones);
- ``insert_code[17]``, an AOI21x1 driving five loads up to 30 um away
  (23.11 fF against 23.04 at FF);
- ``net5173``, a BUFx16f whose far loads reached 315 ps at FF.

The ECO stage now starts with an electrical repair on the routed database
(``flow/eco_electrical.tcl``), in a session of its own on the stage's
extraction. Every net with a pin over 95% of its slew or capacitance limit at
SS or FF gets one BUFx6f: beside the driver, taking the far loads, when the
driver's own pin is over; at the mean position of the far loads otherwise.
The buffers are legalised with every other cell locked, and only the touched
nets are routed again while every other net is held as a fixed obstacle
(``flow/eco_route.tcl``, the incremental routing of the B0 ECOs, now shared).
The database is then extracted again for the stage's threshold-voltage swaps.
The same session repairs hold in both modes when either misses; the lane did
not (+7.2 ps at FF).

Stage log::

    ECO electrical: 34 pin checks over 95% of their limit, on 3 nets
    ECO electrical: 3 slew and capacitance buffers, 3 cells added or resized, 6 nets routed again, 0 routing violations
    ECO after: 345 cells swapped to SLVT (0 undone for hold), SLVT 13.86% of cells, setup 2.3 ps at slow, hold 7.2 ps at fast and 26.0 ps at slow

The router's passes left 68, 10, 5, 4, 3, 3 and then 0 violations, and the
electrical session took 6.7 minutes, the whole stage 10.6.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_fanout_hold`` (``signoff_lane8``)
     - ``lane_eco_electrical`` (``signoff_lane9``)
   * - setup at SS, extracted, before / after the swaps
     - -68.7 / +2.2 ps (460 cells swapped)
     - -69.0 / +2.3 ps (345 cells swapped)
   * - sign-off setup at SS / hold at FF
     - +2.2 / +7.2 ps
     - +2.3 / +7.2 ps
   * - worst slew at SS / worst capacitance at FF
     - 326.2 ps (3 pins over) / 23.11 fF (1 pin over)
     - 302.5 ps / 20.07 fF, none over
   * - B0 probe-path margin at SS after the stage
     - 180.0 ps
     - 180.5 ps (104.9 ps before its swaps)
   * - SLVT share
     - 14.20%
     - 13.86%
   * - clock slew at TT, port skew at SS, IR drop
     - 50.7 ps, 29.9 ps, 0.461%
     - 50.7 ps, 29.9 ps, 0.461% (VSS), 0.447% (VDD)
   * - router violations, LVS, DRC in the deck's windows
     - 0, pass, pass
     - 0, pass, pass
   * - die area
     - 10,993 um2
     - 10,993 um2 (at most 11,000)

Sign-off's verdict line::

    SIGNOFF PASS veleta_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lane row was taken off ``signoff/pending`` before this run. Setup and hold
pass by 2.3 and 7.2 ps, which is little: flat timing at the top found hold
4 to 6 ps worse inside a block than alone on another design, and flat timing
has not been run on this lane.
