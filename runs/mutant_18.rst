.. ----------------------------------------------------------------------------
.. mutant_18.rst  Proof that the restore lookup's default is unreachable
.. ----------------------------------------------------------------------------

=========================================================
Mutant 18: proof of the restore lookup's default value
=========================================================

1. Run
======

The top's mutant run (``signoff run signoff/vrf_top.toml --only mutants -j 4``
on commit 4e46be9) caught 29 of the 30 mutants drawn over all modules and 20 of
the 20 in control logic, and passed both bars in 439 s. It left one survivor:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 439 s
           note: survivor 18 (all): rtl/bank/vrf_tags.sv:102: bit 2 of a constant
           inverted in 'if (highest[k]) begin', in the logic of
           u_bank4.u_restore.lookup_level (Yosys's $mux, pin A, bit 2 of 3)

The mutant lies in the bank's RTL, which the top's run reads flat, and not in
``rtl/top``. The inverted constant is the default of ``lookup_level`` (line 100
of ``vrf_tags.sv``), which the multiplexer of line 102 passes on only when no
slot of the looked-up register is marked highest. That happens only for a
register with no valid slot. The tool's own equivalence proof did not finish
on the flat top, so the mutant stayed a survivor.

2. Proof
========

``make formal-restore`` runs SymbiYosys on one ``vrf_bank`` in its own RTL,
with the kit's clock gate modelled as a latch (multiclock mode) and every pin
free except for the top's rules at the bank pins: the command and mask
encoding, the depth that follows the commands, the cleared pins during and
after reset, and no request to a busy bank or in the cycle after an abort. The
goal is that each of the two lookups has a highest slot in every cycle after
reset. It is proved by induction over two solver steps (one clock cycle) with
Yices, together with invariants on every register: a valid version at level 0,
distinct levels, no level above the depth, and outside a restore a visible slot
that holds the highest version. The model holds 587 assertions and 10
assumptions.

.. code-block:: text

   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)
   formal proof: exit 0 after 78 s

A cover run in the same target reaches a restore to level 3 from reset in 31
steps (25 s), so the assumptions leave restores possible. Without the busy rule
(``make formal-restore-bad``, now in ``make selftest``) the proof fails in 13 s
on a trace from reset: a write at depth 1, an abort to level 1, and a commit at
depth 1 while the restore is still waiting free every version of a register.

.. code-block:: text

   summary:   failed assertion restore_lookup.lookup_sram1 at restore_lookup.sv:243.7-243.70 step 13
   DONE (FAIL, rc=2)
   bad input formal-restore: failed as expected

A first attempt with ``abc pdr`` and no written invariants, on the same bench,
was still undecided after 15 minutes.

The results before and after the proof are listed below.

==============================  =============================  ===============================
Item                            Before                         After
==============================  =============================  ===============================
Mutant 18 in ``signoff``        survivor                       survivor, no change
Default of the restore lookup   believed unreachable           proved unreachable
Check and bad input             none                           78 s and 25 s, fails in 13 s
==============================  =============================  ===============================

3. Not checked
==============

The proof does not change the tool's report, which still lists survivor 18.
That the top keeps the rules at the bank pins is not proved here. The
protocol model checks at small sizes that no request reaches a busy bank. The
proof lets the depth rise while the bank is busy, which the top does not do,
and leaves ``scan_en``, ``bc_wake`` and the BIST pins free. The target takes
1 min 44 s, so it stays out of ``make ci``.
