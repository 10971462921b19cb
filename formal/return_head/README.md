# Return head proof

The cache bank keeps the head of its return buffer in registers, so the
return outputs come from flops and not through a read-pointer mux. The head
takes the tail or the new read on its write side, and the tail takes the head
on a pop. `veleta_cache_bank_pointer.sv` is the same bank with its two
entries read through a pointer, and `return_head.sv` puts the two side by
side on the same inputs, with `scan_en` low and one offset bank word shared
by both (the offset bank pins are asserted equal).

Registers without reset, the buffer entries among them, start equal after the
reset at the first edge, with the head at the read pointer. We prove three
tasks, each by k-induction at depth 4 with smtbmc and Yices:

| task | inputs | what must hold |
|---|---|---|
| `proof` | every input free, no reset after the first edge | Every output is equal in every cycle, the return fields included while `return_valid` is low. |
| `reset` | reset free at every edge, pops only of a valid return | Every output is equal in every cycle, except the return fields, which are equal whenever the return is valid. |
| `planted` | as `proof`, with one bit of the new bank's `return_data` flipped while two entries are held | Must fail. |

The `reset` task needs the weaker form because a reset in the middle of a run
leaves both entries where they are while the read pointer returns to entry 0,
so the stale entry shown on an empty buffer may differ. The return crossbar
passes a bank's fields only with its grant, which needs a valid return, and it
pops only valid returns (proof `return_mask` of the mutant proofs).

The proofs run with `make check-return-head`, in about 15 seconds.
