Surviving control mutants: mutants-01
=====================================

Sign-off's mutants check passes (30 of 30 over all modules, 18 of 20 in
control logic, against bars of 26 and 14), but two control mutants of the
default draw survive every bench run. The check's own equivalence proof, which
runs on the whole design from a state of zeros, stops undecided on both. We
looked for a test that catches them and found none. Neither changed any port
of the block in lockstep runs of the whole bench, and a proof at the injector
shows that neither can while the lane's inputs behave as the aligner lets
them (three assumptions, argued but not proved, below). The bench and the
design are unchanged.

.. code-block:: text

   survivor 100 (control): rtl/injector.sv:465: u_lane[1].u_reset_sync.stage[2] stuck at 1 in 'if (rst) begin', in the logic of u_lane[1].u_datapath.u_injector.head_building
   survivor 106 (control): rtl/injector.sv:465: bit 1 of the value after 'end else if (shift) begin' inverted in 'if (rst) begin', in the logic of u_lane[3].u_datapath.u_injector.head_step (Yosys's $mux, pin B, bit 1 of 4)

What they change
----------------

After each codeword boundary the injector builds the changes for the next
codeword's head (first six symbols and 28 trits) in 16 steps, one item and
trit group a cycle. A boundary word reads them one cycle after a crossing.

- 100 takes away the reset of ``head_building`` in lane 1 and leaves
  ``head_step``'s. The synchronized reset is ``!stage[2]``, so the stuck bit
  means that this one register never resets. The effect is confined to the
  time between a reset and the first boundary after it. The mutant may then
  rebuild the head from the item sets that the reset has just cleared. That
  first boundary restarts both versions in the same way, and the head is
  rewritten in full 16 cycles later. A boundary word reads the head only while
  injection runs. Injection starts only on a locked lane, and lock after a
  reset needs a clean codeword to end first, so a full build always finishes
  before the first read.
- 106 inverts bit 1 of ``head_step`` at the output of the boundary mux in
  lane 3, in every cycle out of reset. After a boundary the steps run 2, 1,
  0, 3, 6, 5, 4, 7, and so on to 15. That is the same 16 steps, with the same
  items in the same order, and only the trit groups inside each item taken in
  another order. The build ends in the same cycle with the same result. A
  crossing comes at least 38 valid words after the previous boundary
  (1,584-bit Gen 3 codewords in 40-bit words), so the head is complete long
  before it is read.

What was run
------------

- The bench already places events on the head symbols and trits of every lane
  (codewords 17 to 38 of ``directed_events``).
- Lockstep simulation: the full design and each mutant ran side by side under
  all 12 bench runs, from all-zero and all-one starts. No port differed for
  100 or 106, and all 48 runs ended with BENCH PASS. Mutant 1, which the
  check catches, did show differences in the same set-up.
- Bounded proof: a copy of rtl/injector.sv with the head builder doubled, the
  copy carrying the mutation, was proved by k-induction (SymbiYosys with
  yices, depth 24). The goal was that both heads are equal whenever a
  boundary word reads them. It passed for 106 in about 3 minutes and for 100
  in about 14. The proof assumes three properties of the lane's inputs:
  reset is held for the first two cycles; a crossing comes at least 32 cycles
  after the previous boundary unless a reset or restart came between; and
  ``locked`` is low in the cycle after a reset or restart and rises only after
  a boundary seen while unlocked. These follow from the aligner's arithmetic
  and from lock being judged on clean codewords, but they were argued from
  the RTL, not proved. Without the spacing assumption the proof for 106 gives
  a counterexample, and without the lock assumption the proof for 100 gives
  one, each within five cycles. So neither proof holds without those
  assumptions.
- A two-copy check of the injector's other outputs with ABC's PDR reported
  19 of them proved equal for each mutant before the jobs were stopped.

The proof and lockstep set-ups were built for this analysis in a scratch
build folder and are not part of the repository, so ``make`` does not rerun
them. The two survivors stay as the mutants check lists them.

Both set-ups have since been committed in tests/mutants/, with shallower
proofs, and are rerun by ``make mutant-proofs`` and ``make mutant-lockstep``
(runs/mutants-02.rst).
