# veleta-lmg

veleta-lmg is the late-materialization dictionary gather engine of a
data-warehouse query accelerator, in ASAP7 at 1.06 GHz (943 ps). Four hardened
lanes each take two row IDs per cycle, read each row's dictionary code from a
column page buffer, drop codes that are already being fetched with a two-way
hash filter and a pending table, and send unique codes over a 4x4 crossbar to
a shared dictionary page cache. The top sums string lengths in request order
into output offsets, returns them on the row links, and writes the strings
through a 256-bit AXI4 write master; page fills use a 256-bit AXI4 read
master. The lane holds four SRAMs and the top eight.

<img src="runs/veleta_routed.png" alt="routed top, first pass (run top_route)" width="420">

**Status: not signed off.** Full RTL, bench, models, constraints and our own
flow at both levels. The lane has been routed to GDS (two router passes,
violations left) and through its first full `signoff run`, which ends
SIGNOFF FAIL (run `signoff_lane`): its final netlist differs from the
synthesized one in two registers, it misses setup by 152 ps, and its routing
is not clean. The top has been placed and through its clock tree against the
lane's post-tree views (run `top_tree_views`) and routed with one router
pass, which left 60,900 violations over a global route with 5,152 overflow,
and streamed to GDS with the lane's GDS; extracted, it misses setup by
422 ps and hold by 115 ps (run `top_route`). It has no full sign-off run
yet; a partial one (lock, size, structure, placement, grid, macros, slack)
ends SIGNOFF FAIL (run `signoff_top_partial`). The RTL is not frozen. The
partial runs that CI makes (lock, design, bench and mutants at both levels,
and `--early` on the lane's placed database and the top's netlist) pass.
Bench figures come from the head.

## Targets

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 30 ps uncertainty | 943 ps, slack >= 0 | lane -151.7 ps extracted (463 of 13,245 endpoints); top -421.5 ps extracted after one router pass (-116 ps after its tree); estimates (typical-only SRAM views, lane views) | `runs/signoff_lane.rst`, `runs/top_route.rst` |
| hold at SS and FF | slack >= 0 | lane +3.7 ps at FF extracted; top -114.8 ps at FF extracted (+9.5 ps after its tree) | `runs/signoff_lane.rst`, `runs/top_route.rst` |
| rows per cycle on hits | >= 8 | 8.000 | bench run `workload` |
| string bytes per cycle | >= 32 | 32.000 | bench run `bytes` |
| latency, row ID to first byte on a hit | <= 13 cycles | 13 | bench run `bytes` |
| probe-path slack kept for B0 change (a) | >= 120 ps | -151.7 ps extracted, from the probe register through the compares to the classify register (196 ps at placement in `rebuild_depth21`) | `runs/signoff_lane.rst` |
| SLVT share | <= 32% of cells | lane 15.8% at placement, top 12.4% at placement | `runs/lane_density.rst`, `runs/top_tree_views.rst` |
| lane starting utilization | 54% | 53.97% at the floorplan, 66.0% routed | `runs/lane_route2.rst` |
| channels between partitions | <= 12 um | 10 um | top floorplan |
| top aspect | near 1.3:1 | 1.300 | top floorplan |
| monitor keep-out | 25 x 25 um, no cells, no routing below M7 | placement and M1 to M6 routing blockages placed | `scripts/check_floorplan.py` |
| static IR drop | 3% (0.5% lane, 2.5% top) | lane 0.47%; top not run | `runs/signoff_lane.rst` |
| spares | >= 2% of cell area, 25 um to each type | lane 2.06% on its final database, farthest cell 18.1 um; top 2.66% at placement, farthest cell 24.0 um | `runs/signoff_lane.rst`, `make check-floorplan-top` |
| lane size | about 27,000 cells | 26,095 logic cells in sign-off's count (28,418 with buffers and ties) at PENDING_DEPTH 21 | `runs/signoff_lane.rst` |
| top's own size | about 18,000 cells | 51,539 synthesized, over the estimate | `runs/top_density.rst` |

## Running it

The test command, which CI runs, is

    make ci

It runs `signoff run` with the lock, design, bench and mutants checks at both
levels, the lane's flow through global placement with its checks,
`signoff run --early` on both levels, and `scripts/check_floorplan.py` with
its planted failure. A clean CI run of commit 0e7898c took 1,538 s (26 minutes) on this machine, with a top
routing run beside it, above the 20 minutes we aim at, mostly the two mutant runs. Other targets:

| target | what it does |
|---|---|
| `make lane` | the lane from synthesis through clock tree, routing, GDS and its routed views (`ROUTE_PASSES` bounds the router's repair passes, 20 by default; run `lane_route2` used 1) |
| `make top` | the top from synthesis through clock tree, routing and GDS, on the lane's routed views (not yet run to its end in one command; see `runs/top_tree_views.rst`) |
| `make signoff` | every level built and `signoff run` on each, then our own checks (use `make -k`) |
| `make sim TEST=workload`, `make sim-all` | the bench in Verilator |
| `make model-test` | the reference model's tests |
| `make model` | the Murphi models (outside CI; needs the Debian package rumur) |
| `make pictures` | layout pictures into `runs/` (the routed ones need ImageMagick's `convert`) |
| `make check-scan`, `make check-x-reset` | scan shift through every chain; four-state reset simulation |
| `make check-flat-timing`, `make check-ir-split` | flat timing over both levels and the IR-drop sum, from full sign-off runs |

`build/` is the build folder; make it a link to a cache folder by hand if you
want. Every stage is redone when the content of one of its inputs changes.

## Tools

The project needs the machine's `signoff` command (the project's sign-off:
only SIGNOFF PASS is signed off), OpenROAD, OpenROAD-flow-scripts with its
ASAP7 platform in `$FLOW_HOME`, Yosys with read_slang, Verilator 5, Python 3
with pytest, rumur for `make model`, and ImageMagick for the routed pictures.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `*_files.txt` give the compile order |
| `views/` | our simulation model of the two-port regfile macro |
| `tb/` | the self-checking top-level bench |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and our OpenROAD stages |
| `designs/`, `signoff/` | design files and sign-off configurations; `*.limits.toml` are the locked limits |
| `scripts/`, `tests/cases/` | our own checks and their planted failures |
| `doc/` | specification, interface, design review, models |
| `runs/` | runs table, run records and layout pictures |

## Open items

The full list, each item with its figure, is `signoff/pending`. In short:

- Not done yet: the top's full `signoff run`, the top's flat
  timing and IR-drop split, RTL freeze, the B0 ECO.
- The lane's final netlist differs from its synthesized netlist in two
  registers (`u_order.out_data[40]` and `[168]`), and its gate-level bench
  fails on those bits. The stage that changed them is not located. Repair
  has run without pin swaps since commit 0e7898c, which the lane has not
  been rebuilt with yet.
- The lane misses setup by 152 ps on the path from the filter's probe
  register through both regfile copies' compares to the classify register.
  At global route its long nets and the gated probe clock cost some 400 ps
  that placement did not show (run `lane_density`); the path also holds the
  margin that B0 change (a) needs.
- The lane routes on M2 to M5 at 66% utilization after its tree. Its router
  left 19,322 violations after the first pass and 5,366 after the second, at
  about 30 minutes a pass on 8 threads; the run stopped there.
- At the top, the lanes' clock pins are tapped early by the lane view's
  insertion delay. The top missed 116 ps after its tree; global routing left
  5,152 overflow on M6 and M4 over the lanes, and the top was routed without
  repair after global routing (run `top_route`).
- With both corners loaded, OpenSTA times `cfg_clk` at FF with the slow
  corner's delays up to its gate, so the flow leaves hold into `cfg_clk` to
  sign-off (`VELETA_TWO_CORNERS` in `constraints/veleta.func.sdc`).
- The built lane ties `lkup_tag[5]` low, so 32 top flops have no timing arc
  and the lane has a constant output. The tag is now sized from
  `PENDING_DEPTH` (5 bits at 21) at both levels, which neither level has been
  rebuilt with yet.
- The lane's scan-out ports kept the tie that drove them before stitching;
  `flow/scan_stitch.tcl` removes it now, after the lane was built.
- The top's own logic is 51,539 cells against the estimate of 18,000 (under
  the size check's bound of 54,000).
- Mutant survivors that no test can reach: the lane's `idle` terms for
  `out_valid`, `class_valid` and `miss_valid` are always 0 when a start is
  accepted, and the intake's `closed` flag is cleared by the same start that
  raises `run`. One survivor (an age-flop update for one filter set) needs a
  sweep over every set, which the bench does not make yet.
- Coverage is 100% of lines and branches at both levels. `make check-scan`
  passes on the lane's final netlist and the top's placed netlist, and
  `make check-x-reset` on the RTL. The SDC sets no clock-path slew limit, so
  sign-off's own clock-slew check is the only one due; the lane misses it.
- The data cache is four identical 4 KB copies, so that four first-row reads
  never meet in one bank; its capacity is 4 KB of heap.
- The bench's `bounds` run measures the column fill path (about two rows per
  cycle over all lanes) for its random-bank and one-value figures, not the
  crossbar bound that the specification states.
- The locked planned sizes (`cells` 54,000 for the lane, 36,000 for the top)
  are twice the specification's 27,000 and 18,000; we hold the design to the
  specification's figures and report against both.
