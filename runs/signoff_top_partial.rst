Top sign-off, partial run
=========================

Run ``signoff_top_partial``: ``signoff run signoff/veleta.toml --only
lock,size,structure,placement,grid,macros,slack -j 8 --out
build/signoff/veleta.partial`` at commit 02794ca, on the top of run
``top_route`` (routed with one router pass, extracted, streamed with the
routed lane's GDS). It took 11 minutes. The other groups (function, logic
beyond structure, routing, decks, the other timing checks, power, IR) were
not run in this session, so this is no full sign-off run of the top.

The checks, as printed::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 54 s
   FAIL  structure    4 of 7 items passed, 88 s
   PASS  placement    4 of 4 items passed, 90 s
   PASS  grid         7 of 7 items passed, 175 s
   OPEN  slack        29 of 42 items passed, 627 s
   FAIL  macros       14 of 15 items passed, 631 s
   SIGNOFF FAIL veleta (not signed off): 4 passed; failed: structure, macros; open: slack; not run: des

What failed, shortened:

- ``structure``: 44 constant outputs (the AXI responses ``cfg_bresp``,
  ``cfg_rresp`` and aligned address bits such as ``mem_araddr[0]`` among
  them) and the 4 unread low address inputs ``cfg_araddr[1:0]``,
  ``cfg_awaddr[1:0]`` are not yet listed under ``[[allow]]`` with their
  reasons; ``scan_out[0]`` to ``scan_out[7]`` keep the ties that drove them
  before stitching, as in the lane.
- ``slack``: setup -421.5 ps at SS (``u_lane3/out_valid`` to an output
  stage's byte clock gate; 5,721 of 23,740 endpoints), hold -145.1 ps at SS
  and -114.8 ps at FF (an offset SRAM's read data into
  ``u_cache.u_bank2.first_offset``), and recovery -2.2 ns in shift mode from
  ``cfg_rst_n``: ``constraints/veleta.shift.sdc`` still gives the reset
  ports the shift mode's clocked input budget.
- ``macros``: ``lef/veleta_lane: 670 differences from the LEF that the layout
  was made with``. The top was placed and routed with the LEF written from
  the lane after its tree, and the sign-off run compares the routed lane's
  LEF (its obstructions differ).

Passed: lock, size (51,527 synthesized cells), placement and grid.
