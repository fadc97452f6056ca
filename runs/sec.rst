Sequential equivalence of the NLMS engine
==========================================

``make sec`` proves that ``ric_nlms`` gives the same values as its frozen
reference ``ric_nlms_reference`` at every port on every cycle. We use EQY,
which builds a miter of the two designs as in the formal verification
tutorial, section Pseudo Case-Study: SEC, and proves it by induction. Only
ports and register outputs keep their names, so EQY matches the registers by
name and cuts the designs into one partition per register group. Each
partition is then a miter of two small cones with common inputs, proved with
SBY on smtbmc and z3 (induction depth 2, and depth 12 for a partition that
holds registers of only one design). The proof therefore holds from every
start state that the two designs share, which includes the state after the
core reset. ``make sec-selftest`` runs the same proof on a copy of
``ric_nlms`` whose rounding constant of y_I is 129 instead of 128 and passes
only if the proof fails.

Command and verdict at TAPS = 4::

   make sec SEC_TAPS=4

   EQY  0:58:21 [/work/main/build/nlms/sec/taps4] partition: finished (returncode=0)
   EQY  0:59:41 [/work/main/build/nlms/sec/taps4] run: Proved equivalence of partition 'ric_nlms.out_i' using strategy 'registers'
   EQY  0:59:42 [/work/main/build/nlms/sec/taps4] run: Proved equivalence of partition 'ric_nlms.rb_weight_q' using strategy 'registers'
   EQY  0:59:43 [/work/main/build/nlms/sec/taps4] summary: Elapsed clock time [H:MM:SS (secs)]: 0:01:27 (87)
   EQY  0:59:43 [/work/main/build/nlms/sec/taps4] DONE (PASS, rc=0)

Self-test at TAPS = 4::

   make sec-selftest

   EQY  0:57:00 [/work/main/build/nlms/sec-selftest/run] run: Could not prove equivalence of partition 'ric_nlms.l1_y_rows.116' using strategy 'registers': partitions not equivalent
   EQY  0:58:14 [/work/main/build/nlms/sec-selftest/run] DONE (FAIL, rc=2)
   sec-selftest: the broken copy failed the proof, as it must

==== ========== ============ ==========
TAPS partitions wall time    verdict
==== ========== ============ ==========
3    171        73 s         PASS
4    212        88 s         PASS
5    257        118 s        PASS
==== ========== ============ ==========

How we got there
----------------

The first form was a single SBY miter of both designs with smtbmc and z3,
holding the reset and the engine stopped for twelve cycles and asserting the
ports and the L8 ring register equal. It did not finish: after 33 minutes the
base case had checked step 12 and the induction was still waiting for the
solver. With nothing matched inside, z3 has to reason through both copies of
every multiplier bit by bit.

EQY with its default matching of every named wire finished, but cut the
engine into 18,544 partitions. We then hid every name but the ports and the
register outputs, and changed the strategy from Yosys ``sat`` to SBY with
z3, which merges the two identical cones of a partition at once.

=========================================== ============ ==========
form of the proof (TAPS = 4)                wall time    verdict
=========================================== ============ ==========
SBY miter of both designs, smtbmc z3        over 33 min  stopped
EQY, every wire matched, Yosys sat          19 min       PASS
EQY, registers matched, Yosys sat           12 min       PASS
EQY, registers matched, SBY smtbmc z3       88 s         PASS
=========================================== ============ ==========

A rewrite that renames a register leaves it unmatched, and its partition grows
to the next matched registers. Renaming ``l5_product_i`` and ``l5_product_q``
in a copy still passed in 95 s. A rewrite that keeps a name but changes what
the register holds (for example by moving work between stages) fails its
partition, and the register must then be renamed. The ring registers
``l1_weight_i`` to ``l8_weight_q`` keep their names in every version.

Not covered here: the proof says nothing about the reference itself, which
the unit test (``make test-nlms``) and the top-level testbench check against
the specification.
