==========================================
R11: checks seen to fail on bad inputs
==========================================

``make flat-timing-negative`` ran the flat timing script of R08 on the same
routed top (R06) and routed tile (R04), in func mode only, with the func
constraints replaced by a copy that adds 570 ps to the setup uncertainty and
192 ps to the hold uncertainty of every clock. Both margins exceed the
largest slack that R08 found on any link between tiles. The script ended in
FAIL on setup and hold at both corners, over the whole array and on the tile
links, with no missing input and no unmatched constraint, so the target
passed (11.5 minutes with two threads). Shift, capture and mbist were not
run against a bad input.

::

   Flat timing of cgra_array, mode func, worst slack in ps
   all paths                      setup SS    hold SS   setup FF    hold FF
                                    -523.4     -166.1     -205.7     -184.8

   group                             setup  corner       hold  corner
   chain 1 to 2                      -30.3      SS     -106.4      FF
   nbr 3 to 4 (corridor)            -100.9      SS      -55.5      FF

   FAIL  all paths: slow max slack -523.370361 ps
   FAIL  chain 0 to 1: min slack -93.366081 ps
   FAIL
   flat timing rejected tests/cases/flat_func_tight.sdc

Every slack moved by exactly the added margin (+46.6 ps to -523.4 ps for
setup at SS, +25.9 ps to -166.1 ps for hold at SS). The same target given
the unchanged func constraints
(``FLAT_NEGATIVE_SDC=constraints/cgra_array/func.sdc``) saw the script pass
and failed with "flat timing did not fail" (15 minutes with one thread).

``make mutant-proofs`` then proved that the three mutants which survived
sign-off in R05 and R09 change no output where the design reads it. Each
mutant is a copy of its module under ``tests/mutants``, and the RTL is
unchanged. Table 1 gives the scope of each proof.

.. table:: Table 1. Proofs of the surviving mutants

   ======  ============================  ======================================  ===========  ======
   Draw    Mutant                        Proved over                             Verdict      Time
   ======  ============================  ======================================  ===========  ======
   array   21, centre valid stage 1      the spine, bcast_data seen for two      equivalent   15 s
           kept in reset                 cycles after each issue_valid
   array   22, normalizer count[0]       the three-stage adder                   equivalent   3 s
           stuck after index 1
   tile    101, quiet without            the merge, chain_head held at 1 as in   equivalent   4 s
           chain_flight[1]               tile 0
   ======  ============================  ======================================  ===========  ======

The equivalence checker gave no answer on mutants 21 and 22 (after 9 and 12
minutes), so Yosys builds a miter of those two from a start of zeros and
ABC proves it. The checker proves mutant 101. ``make mutant-proofs-negative``
ran the same proofs on a normalizer with count[0] stuck after index 2, which
changes the adder's sum, and on the merge with chain_head free. Both ended in
a difference (at frame 5 for the adder), and each proof given the wrong
expected verdict failed. The raw spine, with bcast_data compared in every
cycle, also differs from mutant 21 (at frame 15).

The latency bench of ``make check-targets``, now built by the project's
simulator, gave 4 cycles on all 128 terms as before and failed when run with
a 3-cycle limit. In this build folder check-targets passed 32 of 33 rows.
The IR drop row failed because the array's sign-off report, which it reads,
was not there.

The bench was not changed, and
``signoff run signoff/cgra_array.toml --only bench`` passed 15 of 15 items.
The sign-off's mutants check does not read these proofs. Run again with
``--only mutants`` on the array (12 minutes, three threads), it passed 2 of
2 items and listed the same survivors 21 and 22. The tile's mutants check
was not run again.

The targets were added in commits 44e5ec9 (flat timing) and a1feb15 (mutant
proofs, with the proof command of c4c7ba8). The commands were::

   make flat-timing-negative THREADS=2
   make flat-timing-negative THREADS=1 FLAT_NEGATIVE_SDC=constraints/cgra_array/func.sdc
   make mutant-proofs THREADS=2
   make mutant-proofs-negative THREADS=2
