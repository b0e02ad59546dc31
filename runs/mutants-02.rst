Surviving control mutants in the repository: mutants-02
=======================================================

The two control mutants that survive sign-off's default draw (100 and 106,
runs/mutants-01.rst) were looked at again at commit 6b6c6d4. We read the
specification for behaviour of the injector's head builder that the bench
could check, and found none, so the bench is unchanged and both mutants still
survive. The proof and lockstep set-ups behind mutants-01 are now in
tests/mutants/, where ``make mutant-proofs``, ``make mutant-lockstep`` and
``make mutant-bad-inputs`` rerun them into build/mutants/. New lemmas make
the proofs take seconds instead of minutes.

The specification and the bench
-------------------------------

Both mutants change only how the injector prepares the next codeword's head
(``head_building`` and ``head_step`` in rtl/injector.sv). The specification
fixes injection at the pins. "Events" says which symbols and trits of which
codeword change, including a group shared by two codewords. "Lane datapath"
says that the correction for a word is ready before the word reaches the
merge stage, whatever the codeword offset and the gaps in valid. "dp_resetn"
says that the reset clears the injectors. Neither document says that a head
is built, in what steps or order, when it is complete, or what state the
builder takes after a reset. doc/interface.rst adds only that the injector
examines one table entry every four cycles.

A check on ``head_building`` or ``head_step`` would therefore test a choice
made in the RTL, not the specification, and it would have to name signals
inside the design, which sign-off's bench may not reach (``signoff help
function``). The same bench runs on the netlists in gatesim, where those
names do not exist. So we added no check. The bench already compares every
transmit word with its reference, and codewords 17 to 38 of
``directed_events`` put events on the head symbols and trits at every place
a codeword can start in a receive word, so a head that is wrong or late at a
boundary word fails it (mutant 109 below).

``signoff run signoff/rangeley_eia.toml --only design,bench,mutants -j 3
--out build/signoff/mutants`` on the unchanged bench gave:

.. code-block:: text

   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        18 of 18 items passed, 877 s
   PASS  mutants      2 of 2 items passed, 1169 s
           note: survivor 100 (control): rtl/injector.sv:465: u_lane[1].u_reset_sync.stage[2] stuck at 1 in 'if (rst) begin', in the logic of u_lane[1].u_datapath.u_injector.head_building
           note: survivor 106 (control): rtl/injector.sv:465: bit 1 of the value after 'end else if (shift) begin' inverted in 'if (rst) begin', in the logic of u_lane[3].u_datapath.u_injector.head_step (Yosys's $mux, pin B, bit 1 of 4)
   SIGNOFF PARTIAL rangeley_eia (not signed off): 3 passed; not run: lock, coverage, gatesim, ...

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Proved equivalent
     - Survived
     - Bar
   * - all modules
     - 30 of 30 (100%)
     - 2
     - 0
     - 85%
   * - control logic
     - 18 of 20 (90%)
     - 1
     - 100, 106
     - 70%

The run took 19 minutes 30 seconds of wall time at 3 cores, on a machine
shared with other jobs (load average 10 to 12). Coverage was not rerun,
since nothing that it measures changed.

What was added
--------------

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - tests/mutants/m100.patch, m106.patch
     - the two survivors, written as changes to rtl/injector.sv from
       sign-off's description of them
   * - tests/mutants/m109.patch
     - mutant 109 of the same draw, which the bench catches (the head build
       stops after its first step), used as the bad input
   * - tests/mutants/injector_pair.py
     - builds ``injector_pair``, rtl/injector.sv with a second head builder
       taken from the mutated copy, after checking that the two copies differ
       only in the head section and that nothing outside that section reads
       its names
   * - tests/mutants/injector_pair_miter.sv
     - the three assumptions on the injector's inputs, the lemmas, and the
       goal that a boundary word reads equal heads from both builders
   * - tests/mutants/injector_pair.sby
     - the proof tasks and the bad-input tasks
   * - tests/mutants/port_trace.sv, injector_environment.sv, lockstep.py
     - the lockstep runs: a hash of every output of the block, the spacing
       and lock assumptions checked in every cycle of the reference runs
       after the first reset, and the runner that compares each mutant's
       hashes with the design's
   * - tests/mutants/mutants.mk
     - the make targets, included from the Makefile and not part of CI

make builds each mutated injector from its patch into build/mutants/, so a
change to rtl/injector.sv that the patch no longer fits stops the targets.
The patches change the injector module, so they act in all four lanes,
while sign-off's mutants sit in one lane (100 in lane 1, 106 in lane 3).
The proof is made on one injector, so it holds for any lane.

Proofs
------

The assumptions are those of mutants-01. Reset is held for the first two
cycles. A crossing comes at least 32 cycles after the previous boundary
unless a reset or restart came between. ``locked`` is low in the cycle after
a reset or restart, and rises only after a boundary seen while unlocked.

The set-up of mutants-01 proved both mutants at depth 24, in 3 and 12
minutes. The same proof of 106, restated in tests/mutants/, was still
undecided after 13 and 11 minutes in two runs here, and both were stopped.
We added lemmas that fix each builder's step to the number of cycles since
the last boundary (for 106, the groups of each item in the order 2, 1, 0,
3), and that make the two heads equal after each item's four steps. Every
lemma is itself proved by the same induction, so they add no assumption.
Depth 8 then suffices. The widest sum in the injector has 16 bits, so yices
may be used, and each proof is also run with z3.

.. list-table::
   :header-rows: 1

   * - Task
     - Solver
     - Result
     - Time
   * - m100
     - yices
     - PASS, k-induction at depth 8
     - 4 s
   * - m106
     - yices
     - PASS, k-induction at depth 8
     - 5 s
   * - m100_z3
     - z3
     - PASS, k-induction at depth 8
     - 15 s
   * - m106_z3
     - z3
     - PASS, k-induction at depth 8
     - 15 s

``make mutant-proofs`` took 42 s. A task passes only when sby's status is
PASS, so a counterexample, an undecided induction or sby's time-out of
1,800 s fails the target.

Lockstep runs
-------------

``make mutant-lockstep`` builds the bench three times in Verilator (the
design, and the design with each mutated injector) with port_trace and
injector_environment bound in. It runs all 12 bench runs of design.json on
each from three starts (all zeros, all ones, and random with seed 1) and
compares the output hash that port_trace prints every 16,384 samples and at
the end. Outputs are sampled at every falling edge of clk_g4, clk_g3, hclk
and scan_clk.

.. code-block:: text

   environment: 50977 crossings and 251 lock rises checked over 36 reference runs, closest crossing 38 cycles after a boundary
   m100: ports differ in 0 of 36 runs
   m106: ports differ in 0 of 36 runs

Every run of the design and of both mutants ended with BENCH PASS, and no
cycle of the 36 reference runs broke the spacing or lock assumption in any
lane. The closest crossing came 38 cycles after the previous boundary, 6
more than the proof assumes. The 108 runs took 20 s at 4 jobs. The four
Verilator builds took 7 to 8 minutes each at 4 jobs (31 minutes in all).

Bad inputs
----------

``make mutant-bad-inputs`` passes only when each of these fails. It took 13 s
once the builds existed.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - proof of 100 without the lock assumption (bmc, no lemmas)
     - FAIL, counterexample at step 5 on the goal (head trits differ at a
       boundary word)
   * - proof of 106 without the spacing assumption (bmc, no lemmas)
     - FAIL, counterexample at step 5 on the goal
   * - proof of 106 at depth 2
     - UNKNOWN, the induction is undecided
   * - proof of mutant 109
     - FAIL, counterexample at step 4 on the lemma for the second builder's
       step
   * - lockstep of mutant 109, all-zero start
     - ports differ in 4 of 12 runs (workload, injection, injection with
       seed 2, collisions), each also BENCH FAIL
   * - environment check with the spacing bound raised to 48 cycles
       (``+environment_spacing=48``), all-zero start
     - 11 of 12 reference runs fail, with crossings 38 to 47 cycles after a
       boundary (the scan run has too little traffic)

The targets themselves were also seen to fail. ``make mutant-proofs
MUTANT_PROOFS="m100 m100_without_lock m106_shallow"`` printed FAIL and
UNKNOWN for the last two and stopped with an error, and so did ``make
mutant-lockstep SURVIVORS="m100 m109" LOCKSTEP_STARTS=0`` (m109: ports differ
in 4 of 12 runs). A copy of the .sby with a time-out of 2 s in build/ gave
TIMEOUT for m100_z3 and ``make mutant-proofs`` failed on it.

What still rests on argument
----------------------------

- The spacing and lock assumptions on the injector's inputs are argued from
  the aligner's arithmetic and from lock being judged on clean codewords
  (mutants-01). The lockstep runs check them in every cycle of the bench on
  all four lanes, but no proof at the lane or the aligner covers them. The
  reset at the start stands for the power-on reset and is not checked.
- The pair shares all injector state outside the head section.
  injector_pair.py checks by text that the mutation lies inside that section
  and that no name declared there is read outside it. That is a reading of
  the source, not a proof of the fan-out.
- The patches restate sign-off's mutants from its descriptions in
  mutants.csv, not from its mutated netlist.
- The lockstep runs compare a 64-bit hash of the outputs at falling clock
  edges, not every output value at every edge.

The two survivors stay as the mutants check lists them, and README.md
describes them as open.
