Release run of 1.5 from a fresh clone
=====================================

Run release-6 rebuilds and signs off the eight configurations from a fresh clone of commit 19cad28
(tag ``1.5``) with an empty ``build/`` and ``HOME``, on 15 cores, in one make call, ``make signoff
SIGNOFF_FLAGS=--release``, which builds every layout and runs the eight sign-offs four at a time,
each followed by the project's own checks. It started at 04:03.

At 06:10 seven sign-offs had ended, each with its own checks passed:

.. code-block:: text

   SIGNOFF PASS schist_ttm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS schist_ttm_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS schist_ttm_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS schist_ttm_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS schist_ttm_compact_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS schist_ttm_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS schist_ttm_lp_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS lp-lockstep: 24 runs at 8.0 and 8.51 ns, 0 mismatches in 15253903 comparisons
   PASS lp-eco-lockstep: 24 runs at 8.0 and 8.51 ns, 0 mismatches in 16644845 comparisons

The seven layouts of 1.4 are identical to release-5's by the SHA-256 of their final DEFs: frozen
block ``d68c4116``, kit-update ECO ``84bf0eb3``, 125 MHz grade ``6a7c298f``, compact derivative
``dd448267``, low-power level ``cbae1a5d``, and the two changed databases ``b1b27d39`` and
``0d75085a``. The single-port derivative's final DEF (``c7a121cf``) is identical to the one that
signoff-sp-2 signed off. Memory, sampled every 30 s, peaked at 45 GB used with 1 GB available
at 05:29, with four sign-offs side by side and nothing else running.

The single-port derivative's sign-off was still running when this record was written.
