Release run of 1.5.1 from a fresh clone
=======================================

Run release-7 rebuilds and signs off the eight configurations from a fresh clone of commit 43f0ad0
(tag ``1.5.1``) in a folder with no ``../shared`` beside it, with an empty ``build/`` and ``HOME``, on
15 cores, in one make call, ``make signoff SIGNOFF_FLAGS=--release``, at the new default of two
sign-offs side by side. It started at 10:52.

The call ended with status 0 after 15,080 s (251 minutes), layouts included, at 15:03. Every sign-off
passed under the release bars, and the 62 own check lines that the eight configurations print passed,
with none failed:

.. code-block:: text

   SIGNOFF PASS schist_ttm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS schist_ttm_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS schist_ttm_fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS schist_ttm_compact_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS schist_ttm_lp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS schist_ttm_sp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS schist_ttm_lp_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS schist_ttm_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS lp-lockstep: 24 runs at 8.0 and 8.51 ns, 0 mismatches in 15253903 comparisons
   PASS sp-port-check: properties proved by k-induction at depth 8, 33 in rule, 27 in free, 6 s
   PASS sp-lockstep: 12 runs at 8.51 ns, 0 mismatches in 4605293 comparisons over 245417 cycles compared, ...
   PASS lp-eco-lockstep: 24 runs at 8.0 and 8.51 ns, 0 mismatches in 16644845 comparisons
   PASS sp-phases: 36 runs, every +sp phase after each host run
   make signoff: 14894 s for the eight sign-offs, 2 side by side
   least available 25.1 GiB (22.1 GiB used) at 7083 s, sign-offs running: schist_ttm_lp schist_ttm_sp
   exit 0 seconds 15080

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
every 20 s from the start of the call, which found the same least available memory, 25.0 GB at 12:53
with the low-power level and the single-port derivative side by side. Under the release bars, where
the kit's extra rule decks are left out, each sign-off's tree peaked lower than in run memory-1:

=========================== ================ ==================
Sign-off                    Peak of its tree At, from 10:52
=========================== ================ ==================
``schist_ttm_lp``           13.7 GB          2 h 1 min
``schist_ttm_fast``         13.3 GB          1 h 1 min
``schist_ttm_compact_eco``  13.1 GB          1 h 35 min
``schist_ttm_compact``      12.0 GB          45 min
``schist_ttm_lp_eco``       11.1 GB          2 h 53 min
``schist_ttm_sp``           11.0 GB          2 h 8 min
``schist_ttm``              11.0 GB          17 min
``schist_ttm_eco``          10.9 GB          3 h 56 min
=========================== ================ ==================

Two side by side therefore kept 25 GB free at their worst, well above the 6 GB that ``make signoff``
must keep, and three at these peaks would take about 40 GB.

The run took 251 minutes, against 137 for release-6 with four side by side. Make listed the
single-port derivative's sign-off first, but its layout was still running when a slot freed, and make
then took the goals after it as slots freed, so it started fifth, at 12:15, and its sign-off and own
checks ran until about 14:21. The ECO's sign-off, the last goal, then ran from 14:22 to 15:03, alone
once the low-power change's own checks had ended. Commit 753aae7, after the tag, makes the single-port layout before the sign-offs,
so that its sign-off starts first beside the frozen block's; its time is not measured yet.

The CI of the release commit (run ci-rel-2) ran from a fresh clone of 43f0ad0 with an empty ``HOME``
and no ``../shared`` from 14:16 to 14:36, beside the last two sign-offs: 22 passed and 0 failed in
1,174 s. The six lock checks of earlier CI records are not applicable without ``../shared``, which
accounts for the 28 of ci-sp-1.
