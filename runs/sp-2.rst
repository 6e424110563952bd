Single-port derivative on its corrected testbench
=================================================

Release 1.5 signed off the single-port lookup derivative with mutant 92 of its draw alive: the wait
counter's clear in ``g_pair[0].u_pair`` with bit 5 stuck at 1, so that pair 0 forces a waiting request
after 31 cycles instead of 63. The bound phase (``+sp=bound``) forced the bound in one pair, which it
drew from the run's seed, and the sign-off's seed drew another pair. The case of ``make
sp-bound-bad`` changed the module, so every pair carried the fault and the run failed, which hid the
weakness (design review SP-5). The bench also left its ``BOUND`` limit at the host run's last value
after the phases' core reset, which failed correct tags after the traffic runs of seeds 3 and 5 and was
mended after the tag (SP-6).

Cause and fix
-------------

The bound phase now drives hits without repeats in all four pairs together. Every pair's sweep is
forced in each of its 256 writes, and the bench reads ``TABLE_SELECT`` and each pair's ``SWEEPS`` 15,621
cycles after the windows' last hit, where no correct sweep can have ended, then polls them against the
longest forced sweep. A read forced after each pair's sweep is timed against the longest access and
against the 628.1 ns that 63 cycles of waiting take at least. Each pair's added queue drops must equal
its forced cycles (257 with the read), and a read raised as the windows end is forced after its pair's
sweep. The four windows ended in the same cycle in every run, so the checks raised at 15,621 cycles
sample each pair alike (the bench fails itself if the ends lie more than 200 cycles apart). The
workload's twelve runs took 26.2 s of simulation in all, against the 40 s that the sign-off allows.

``tests/cases/sp_bound_fault.patch`` now gives ``ttm_pair`` a parameter that only ``g_pair[0]`` sets, so
the bad input is the draw's mutant. ``make sp-bound-bad`` fails on it in pair 0 alone:

.. code-block:: text

   %Error: ... cycle 101417: pair 0: sweep under hits without repeats ended before 15621 cycles after the window's last hit, TABLE_SELECT 1 and SWEEPS 1 against 0 and 0
   %Error: ... cycle 102216: read of 0x858 forced after a sweep under hits without repeats took 400.0 ns, less than the 628.1 ns of a wait of 63 cycles
   PASS sp-bound-bad: the bound run fails on the copy whose bound fires early

Each phase after every host run
-------------------------------

``make sp-phases`` (run sp-phases-1, commit 4e47e04) ran ``+sp=sweep``, ``+sp=bound`` and
``+sp=resets`` after each of the twelve host runs, 36 runs, and all passed. On the faulty copy, with
the traffic run of seed 2 and the range run of seed 5 as hosts (sp-phases-bad-1), both bound runs
failed and the four others passed. The target is part of ``make sp-checks``.

Sign-off
--------

Run signoff-sp-3 signed off the unchanged layout (final DEF ``c7a121cf``) with the new testbench at
commit 4e47e04, with ``--record``, beside two other sign-offs (run memory-1). The 16 recorded figures
equal those of signoff-sp-2, so ``runs/signoff.csv`` did not change.

.. code-block:: text

   PASS  bench        12 of 12 items passed, 3372 s
   PASS  coverage     3 of 3 items passed, 4590 s
   PASS  gatesim      24 of 24 items passed, 5437 s
   PASS  drc          3 of 3 items passed, 5529 s
   PASS  mutants      2 of 2 items passed, 5724 s
   SIGNOFF PASS schist_ttm_sp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============================== ========================== ==========================
Figure                          signoff-sp-2 (e204763)     signoff-sp-3 (4e47e04)
=============================== ========================== ==========================
setup, func and shift, slow     +1.060 ns, +5.092 ns       +1.060 ns, +5.092 ns
hold, fast                      +0.102 ns                  +0.102 ns
power, workload                 35.57 mW                   35.57 mW
IR drop, VDD and VSS            0.23%, 0.24%               0.23%, 0.24%
lines, branches covered         99.1%, 97.3%               99.1%, 97.3%
mutants caught, all             28 of 30                   28 of 30
mutants caught, control         17 of 20 (92 survives)     18 of 20 (92 caught)
cycles of the bound run         191,731                    212,509
=============================== ========================== ==========================

Mutant 92 fell to ``+test=traffic +seed=2 +sp=bound``. The survivors are 5 and 25 of the draw over all
modules and 90 and 106 of the control draw, the stale-tag compares and the resets without effect that
no stimulus within the interface rules can reach in any configuration (runs/mutants-1.rst). No mutant
of the port logic survived.

Not run in this record: the level's own checks after signoff-sp-3, which were stopped to free the
machine for the release run, and which that run makes in full.
