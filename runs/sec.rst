Sequential equivalence of the NLMS engine
==========================================

``make sec`` proves that ``ric_nlms`` gives the same values as its frozen
reference ``ric_nlms_reference`` at every port on every cycle. We use EQY,
which builds a miter of the two designs as in the formal verification
tutorial, section Pseudo Case-Study: SEC, and proves it by induction. Only
ports and register outputs keep their names, so EQY matches the registers by
name and cuts the designs into partitions at the matched registers. Each
partition is a miter of two cones with common inputs. SBY proves it with ABC
(``dc2; scorr; fraig; pdr``, traces replayed on z3), and a partition that
this leaves open goes to smtbmc with z3 at induction depth 12. The proof holds
from every start state that the two designs share, which includes the state
after the core reset.

The current ``ric_nlms`` is a timing rewrite of the reference in two places.
L1 clears the registered rows of y instead of gating the Booth digits, and
does one more 3:2 level, so its register is now ``l1_y_partial`` and holds
other values than the reference's ``l1_y_rows``. L3 subtracts only the low
16 bits of y and decides the saturation from the upper bits, the borrow and
the sign of d. Both are proved below.

Command and verdict at TAPS = 4::

   make sec SEC_TAPS=4

   EQY  2:14:25 [/work/main/build/nlms/sec/taps4] partition: finished (returncode=0)
   EQY  2:14:37 [/work/main/build/nlms/sec/taps4] run: Proved equivalence of partition 'ric_nlms.l2_y_i' using strategy 'sweep'
   EQY  2:14:42 [/work/main/build/nlms/sec/taps4] run: Proved equivalence of partition 'ric_nlms.l3_update_error_i' using strategy 'sweep'
   EQY  2:15:21 [/work/main/build/nlms/sec/taps4] run: Proved equivalence of partition 'ric_nlms.out_i' using strategy 'sweep'
   EQY  2:15:23 [/work/main/build/nlms/sec/taps4] summary: Elapsed clock time [H:MM:SS (secs)]: 0:01:01 (61)
   EQY  2:15:23 [/work/main/build/nlms/sec/taps4] DONE (PASS, rc=0)

The partition of ``l2_y_i`` holds both L1 registers and the whole y tree::

   SBY  2:14:36 [ric_nlms.l2_y_i] engine_0: ======== ABC command line "read_aiger model/design_aiger.aig; fold; strash; dc2; scorr; fraig; pdr -v -l; write_cex -a engine_0/trace.aiw"
   SBY  2:14:37 [ric_nlms.l2_y_i] engine_0: Property proved.  Time =     0.53 sec

``make sec-selftest`` runs the same proof on a copy of ``ric_nlms`` whose
rounding constant of y_I is 129 instead of 128, and passes only if the proof
fails::

   EQY  2:15:43 [/work/main/build/nlms/sec-selftest/run] run: Could not prove equivalence of partition 'ric_nlms.l2_y_i' using strategy 'sweep': partitions not equivalent
   EQY  2:16:24 [/work/main/build/nlms/sec-selftest/run] DONE (FAIL, rc=2)
   sec-selftest: the broken copy failed the proof, as it must

==== ========== ============ ==========
TAPS partitions wall time    verdict
==== ========== ============ ==========
3    158        54 s         PASS
4    198        61 s         PASS
5    238        79 s         PASS
==== ========== ============ ==========

All runs use two jobs. A copy of the rewrite with a wrong comparison in the
L3 saturation also failed, on ``l3_output_error_i`` and
``l3_update_error_i``.

How we got there
----------------

The first form was a single SBY miter of both designs with smtbmc and z3,
holding the reset and the engine stopped for twelve cycles and asserting the
ports and the L8 ring register equal. It did not finish: after 33 minutes the
base case had checked step 12 and the induction was still waiting for the
solver, which has to reason through both copies of every multiplier bit by
bit.

EQY with its default matching of every named wire cut the engine into 18,544
partitions. Hiding every name but the ports and the register outputs brought
that down to about 200, and smtbmc with z3 then proved the reference against
an identical copy in 88 s. It did not prove the rewrite: the partition of
``l2_y_i``, where the register moved and the clear changed place, was still
running after 25 minutes. ABC's register correspondence and SAT sweeping
merge the equal signals of the two trees before pdr, and prove it in under a
second.

=============================================== ============ ============ ==========
form of the proof (TAPS = 4)                    design       wall time    verdict
=============================================== ============ ============ ==========
SBY miter of both designs, smtbmc z3            identical    over 33 min  stopped
EQY, every wire matched, Yosys sat              identical    19 min       PASS
EQY, registers matched, Yosys sat               identical    12 min       PASS
EQY, registers matched, smtbmc z3               identical    88 s         PASS
EQY, registers matched, smtbmc z3               rewrite      over 25 min  stopped
EQY, registers matched, ABC sweep and pdr       rewrite      61 s         PASS
=============================================== ============ ============ ==========

A rewrite that renames a register leaves it unmatched, and its partition grows
to the next matched registers. A rewrite that keeps a name but changes what
the register holds fails its partition, and the register must then be
renamed, as ``l1_y_rows`` was. The ring registers ``l1_weight_i`` to
``l8_weight_q`` keep their names in every version.

The proof says nothing about the reference itself, which the unit test
(``make test-nlms``) and the top-level testbench check against the
specification.
