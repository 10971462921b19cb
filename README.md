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

<img src="runs/veleta_placed.png" alt="placed top" width="420">

**Status: not signed off.** Full RTL, bench, models, constraints and our own
flow at both levels. The lane has been through its clock tree and global
routing (no overflow, -17 ps) and into detailed routing, which has not
converged; the top has been placed and through a first clock tree.
No level has reached a full `signoff run` yet, so no level has a SIGNOFF
verdict, and the RTL is not frozen. The partial runs that CI makes (lock,
design, bench and mutants at both levels, and `--early` on the lane's placed
database and the top's netlist) pass. Placement figures come from runs
`rebuild_depth21` (lane) and `top_density` (top, commit dce12f9), clock-tree
figures from `lane_clock_tree` (commit 629c615) and `top_clock_tree`; bench
figures come from the head.

## Targets

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 30 ps uncertainty | 943 ps, slack >= 0 | lane -17 ps at global route after its tree and repair; top -11 ps at placement with ideal clocks (within the 5% goal for placement); estimates | `runs/lane_route.rst`, `runs/top_density.rst` |
| hold at SS and FF | slack >= 0 | lane +7.7 ps at FF at global route; top not closed | `runs/lane_clock_tree.rst`, `runs/top_clock_tree.rst` |
| rows per cycle on hits | >= 8 | 8.000 | bench run `workload` |
| string bytes per cycle | >= 32 | 32.000 | bench run `bytes` |
| latency, row ID to first byte on a hit | <= 13 cycles | 12 | bench run `bytes` |
| probe-path slack kept for B0 change (a) | >= 120 ps | 196 ps (placement) | `runs/rebuild_depth21.rst` |
| SLVT share | <= 32% of cells | lane 10.9%, top 8.7% | `runs/rebuild_depth21.rst`, `runs/top_density.rst` |
| lane starting utilization | 54% | 53.4% at the floorplan, 62.0% after placement | `runs/rebuild_depth21.rst` |
| channels between partitions | <= 12 um | 10 um | top floorplan |
| top aspect | near 1.3:1 | 1.300 | top floorplan |
| monitor keep-out | 25 x 25 um, no cells, no routing below M7 | placement and M1 to M6 routing blockages placed | `scripts/check_floorplan.py` |
| static IR drop | 3% (0.5% lane, 2.5% top) | not run | |
| spares | >= 2% of cell area, 25 um to each type | lane 2.00% at global placement, top 2.66%; farthest top cell 24.0 um from a spare of its type | `make check-floorplan`, `make check-floorplan-top` |
| lane size | about 27,000 cells | 27,716 at PENDING_DEPTH 21 | `runs/rebuild_depth21.rst` |
| top's own size | about 18,000 cells | 51,539 synthesized, over the estimate | `runs/top_density.rst` |

## Running it

The test command, which CI runs, is

    make ci

It runs `signoff run` with the lock, design, bench and mutants checks at both
levels, the lane's flow through global placement with its checks,
`signoff run --early` on both levels, and `scripts/check_floorplan.py` with
its planted failure. A clean CI run of commit 6171b03 took 28 minutes on this machine (with a flow run beside it), above
the 20 we aim at, mostly the two mutant runs. Other targets:

| target | what it does |
|---|---|
| `make lane` | the lane from synthesis through clock tree, routing, GDS and its routed views (`ROUTE_PASSES` bounds the router, 8 by default; not yet run to its end) |
| `make top` | the top from synthesis to detailed placement (its later stages have no targets yet) |
| `make signoff` | every level built and `signoff run` on each, then our own checks (use `make -k`) |
| `make sim TEST=workload`, `make sim-all` | the bench in Verilator |
| `make model-test` | the reference model's tests |
| `make model` | the Murphi models (outside CI; needs the Debian package rumur) |
| `make pictures` | layout pictures into `runs/` |
| `make check-scan`, `make check-x-reset` | scan shift through every chain; four-state reset simulation |
| `make check-flat-timing`, `make check-ir-split` | flat timing over both levels and the IR-drop sum, from full sign-off runs |

`build/` is the build folder; make it a link to a cache folder by hand if you
want. Every stage is redone when the content of one of its inputs changes.

## Tools

The project needs the machine's `signoff` command (the project's sign-off:
only SIGNOFF PASS is signed off), OpenROAD, OpenROAD-flow-scripts with its
ASAP7 platform in `$FLOW_HOME`, Yosys with read_slang, Verilator 5, Python 3
with pytest, and rumur for `make model`.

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

- Not done yet: the top's routing and GDS, the lane's views from a routed
  lane, the full `signoff run` at either level, RTL freeze, the B0 ECO.
- The lane routes globally without overflow, but its first detailed pass
  left 18,871 violations, mostly on M2 and M3, at 66.8% utilization after
  the tree (run `lane_route`). It has no routed database or GDS yet.
- At the top the tree builder padded the register tree to 900 ps of latency
  with delay buffers and crashed on `cfg_clk`. Without the insertion-delay
  estimate the registers sit at 416 ps, but the gated branches and the
  `cfg_clk` registers come late, and hold repair has to make up the
  difference (run `top_clock_tree`).
- The top misses 943 ps at placement by 11 ps with ideal clocks (a lane
  input and an output stage's byte slots), within the 5% goal for this stage.
- The top's own logic is 51,539 cells against the estimate of 18,000 (under
  the size check's bound of 54,000).
- Mutant survivors that no test can reach: the lane's `idle` terms for
  `out_valid`, `class_valid` and `miss_valid` are always 0 when a start is
  accepted, and the intake's `closed` flag is cleared by the same start that
  raises `run`. One survivor (an age-flop update for one filter set) needs a
  sweep over every set, which the bench does not make yet.
- Coverage is 100% of lines and branches at both levels. `make check-scan`
  and `make check-x-reset` pass on the placed netlists and the RTL.
  Gate-level simulation, IR drop and flat timing are not run yet; the SDC
  sets no clock-path slew limit, so sign-off's own clock-slew check is the
  only one due.
- The data cache is four identical 4 KB copies, so that four first-row reads
  never meet in one bank; its capacity is 4 KB of heap.
- The bench's `bounds` run measures the column fill path (about two rows per
  cycle over all lanes) for its random-bank and one-value figures, not the
  crossbar bound that the specification states.
- The locked planned sizes (`cells` 54,000 for the lane, 36,000 for the top)
  are twice the specification's 27,000 and 18,000; we hold the design to the
  specification's figures and report against both.
