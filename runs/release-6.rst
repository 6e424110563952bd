Release run of 1.5 from a fresh clone
=====================================

Run release-6 rebuilds and signs off the eight configurations from a fresh clone of commit 19cad28
(tag ``1.5``) with an empty ``build/`` and ``HOME``, on 15 cores, in one make call, ``make signoff
SIGNOFF_FLAGS=--release``, which builds every layout and runs the eight sign-offs four at a time,
each followed by the project's own checks. It started at 04:03.

The call ended with status 0 after 8,246 s (137 minutes), layouts included. Every sign-off
passed under the release bars, under which nothing may be open, and the 61 own check lines that the
eight configurations print passed, with none failed:

.. code-block:: text

   SIGNOFF PASS schist_ttm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS schist_ttm_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS schist_ttm_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS schist_ttm_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS schist_ttm_compact_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS schist_ttm_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS schist_ttm_lp_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS schist_ttm_sp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS lp-lockstep: 24 runs at 8.0 and 8.51 ns, 0 mismatches in 15253903 comparisons
   PASS lp-eco-lockstep: 24 runs at 8.0 and 8.51 ns, 0 mismatches in 16644845 comparisons
   PASS sp-port-check: properties proved by k-induction at depth 8, 33 in rule, 27 in free, 2 s
   PASS sp-lockstep: 12 runs at 8.51 ns, 0 mismatches in 4605293 comparisons over 245417 cycles compared
   exit 0 seconds 8246

The seven layouts of 1.4 are identical to release-5's by the SHA-256 of their final DEFs: frozen
block ``d68c4116``, kit-update ECO ``84bf0eb3``, 125 MHz grade ``6a7c298f``, compact derivative
``dd448267``, low-power level ``cbae1a5d``, and the two changed databases ``b1b27d39`` and
``0d75085a``. The single-port derivative's final DEF (``c7a121cf``) is identical to the one that
signoff-sp-2 signed off, and its sign-off's record check found every figure of the README's column
as recorded (setup +1.0601 ns, hold +0.1023 ns, 35.571 mW, 51,602 cells, die 2,199,963 um2); its
mutants were 28 of 30 and 17 of 20 again, with mutant 92 among the survivors, since the lower-bound
check came after the release commit.

Memory, sampled every 30 s, peaked at 45 GB used with 1 GB available at 05:29, with four sign-offs
side by side and nothing else running. Four at a time still fits a 47 GB machine with eight
configurations, but with little to spare, so ``SIGNOFF_LEVELS=3`` is the safer choice on a machine
that runs anything else.

Not run: the CI of the release commit itself (ci-sp-1 ran on 140c036, whose later commits changed the
bench's run list, records and documents), and the release's bench with the lower-bound check and the
``BOUND`` fix, which came after the tag.
