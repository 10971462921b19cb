# Proofs of equivalent mutants

Some mutants that sign-off draws change nothing at a port of the top that the
bench can drive, so no test can catch them. We prove each of them here, so that
it stands as an equivalent mutant and not as an untested one. A proof either
puts the RTL beside the mutant and shows that the outputs match, or proves an
invariant that makes the mutated term redundant.

Memories are replaced by free outputs (`macros.sv`), and so are the pending
table and the code page buffer in the lane proofs (`lane_cut.sv`). Cut points
free the data that a proof does not depend on. Each proof therefore covers
more behaviour than the design has. All of them run in functional mode, with
`scan_en` low, and each has a planted task that must fail.

The proofs run with

    formal/mutants/prove.sh OUT [PROOF ...]

which writes the mutant sources into OUT from `rtl/` with sed, stops if an
edit no longer applies, and runs sby on every proof (about 13 minutes, most
of it in the step of `lane_rows`). The `.sby` files hold placeholders for
these paths, so they run only through the script.

| proof | mutant | result |
|---|---|---|
| `lane_rows` | lane `idle`, the `class_valid` or `miss_valid` term stuck | Every row in the miss register or in a code, probe or classify slot owns an unclassified entry of the row-order queue, so both terms are implied by `queue_empty`. Equivalent at the lane's ports. The base case runs from reset and the step from any state that meets the invariants. The planted task shows that the `out_valid` term is not implied inside the lane (see `start_quiet`). |
| `control_start`, `intake_closed` | lane intake, `closed` without its reset | `run` rises only with `job_start`, and with that the intake without the reset of `closed` matches the RTL at every output. Equivalent in the top, but not at the lane's own ports, as the planted task shows. |
| `bank_retry`, `return_mask` | cache bank, `retry_read` without its reset | The mutant changes only the return data while no return is valid, and the return crossbar passes a bank's data only with a valid return. `bank_retry` assumes that the data cache grants only a read that is asked for, which holds because each grant is a winner of the bank's requests. |
| `filter_read`, `filter_cone`, `classify_slot` | filter copy 0, read enable stuck at 1 | A probe always uses the word read in the cycle before. Any other word reaches only the slot 0 compare, which the classify stage keeps for a valid row alone, and its outputs match wherever the pending table, the filter and the row-order queue read them. |
| `start_quiet` | lane `idle`, the `out_valid` term stuck | A lane's `run` falls only when its output stage has taken the beat with `out_last`, and after that beat the lane loads nothing until the next `job_start`. busy falls only when `run` is low in every lane, so no lane has `out_valid` while a start is pending, and the launch, which is the only reader of `idle`, cannot see the term. Equivalent in the top. The proof takes the four lanes, their output stages and the job control, with `lane_idle` and the other inputs of the control free, so it holds for the mutant as well as the RTL, and it closes by k-induction. The planted task gives the control a free `drained` for lane 0 and finds a start pending beside a held beat. |
