Release run of 1.5.1 from a fresh clone
=======================================

Run release-7 rebuilds and signs off the eight configurations from a fresh clone of commit 43f0ad0
(tag ``1.5.1``) in a folder with no ``../shared`` beside it, with an empty ``build/`` and ``HOME``, on
15 cores, in one make call, ``make signoff SIGNOFF_FLAGS=--release``, at the new default of two
sign-offs side by side. It started at 10:52.

At 14:40 seven of the eight sign-offs had passed under the release bars, each followed by its own
checks, and the 55 own check lines printed so far had passed, with none failed. The ECO's sign-off,
the last, started at 14:22 and was still running:

.. code-block:: text

   SIGNOFF PASS schist_ttm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS schist_ttm_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS schist_ttm_fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS schist_ttm_compact_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS schist_ttm_lp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS schist_ttm_sp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS schist_ttm_lp_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS lp-lockstep: 24 runs at 8.0 and 8.51 ns, 0 mismatches in 15253903 comparisons
   PASS sp-port-check: properties proved by k-induction at depth 8, 33 in rule, 27 in free, 6 s
   PASS sp-lockstep: 12 runs at 8.51 ns, 0 mismatches in 4605293 comparisons over 245417 cycles compared, ...
   PASS lp-eco-lockstep: 24 runs at 8.0 and 8.51 ns, 0 mismatches in 16644845 comparisons
   PASS sp-phases: 36 runs, every +sp phase after each host run

With no ``../shared`` beside the clone, the lock check had nothing to compare and was not applicable,
so each sign-off counts one check fewer than in release-6. Under the release bars the DRC check leaves
out the kit's extra rule decks, as for any release of over 10,000 cells.

The eight final DEFs are identical to release-6's by SHA-256: frozen block ``d68c4116``, kit-update ECO ``84bf0eb3``, 125 MHz grade ``6a7c298f``,
compact derivative ``dd448267``, low-power level ``cbae1a5d``, the two changed databases ``b1b27d39``
and ``0d75085a``, and the single-port derivative ``c7a121cf``. The single-port derivative's
draw caught 28 of 30 and 18 of 20 mutants, mutant 92 among them (``+test=traffic +seed=2
+sp=bound``), and its record check found the 16 figures of ``runs/signoff.csv``.

Memory and time
---------------

``make signoff`` sampled the machine every 10 s from the start of the sign-offs, and an outer sampler
every 20 s from the start of the call. Up to 14:16, before the CI run below began beside it, the least
available memory was 25.0 GB, and the sign-offs' trees peaked at 10.9 to 13.6 GB under the release
bars. The figures of the whole run follow when it ends.

Make listed the single-port derivative's sign-off first, but its layout was still running when a slot
freed, and make then took the goals after it as slots freed, so it started fifth, at 12:15. Commit
753aae7 (after the tag) makes its layout before the sign-offs start.

The CI of the release commit (run ci-rel-2) started at 14:16 from a fresh clone of 43f0ad0 with an
empty ``HOME``, beside the last two sign-offs.
