Memory of the sign-offs side by side
====================================

Run release-6 ran ``make signoff`` with four sign-offs side by side and peaked at 45 GB used with
1 GB available on the 47 GB machine. One more process, or a slightly larger draw, and the kernel would
have ended a sign-off two hours into the release run. Run memory-1 measured what each sign-off holds.

``checks/memory_use.py`` sampled the machine every 10 s from 09:09 while three whole sign-offs ran
side by side at commit 4e47e04, each with four jobs: the frozen block, the low-power level with
``TAGS_LOST`` and the single-port derivative (the last with ``--record``, run signoff-sp-3). These
runs were not under the release bars, so the kit's extra rule decks ran in the DRC check, which a
release run of over 10,000 cells leaves out. A testbench build of about 3 GB ran beside them in the
first ten minutes and nothing else. For each sign-off the sampler adds up the proportional set size
of its whole process tree.

=========================== ================ ========== ==================================================
Sign-off                    Peak of its tree At         Its tree then held
=========================== ================ ========== ==================================================
``schist_ttm_lp_eco``       17.5 GB          2,055 s    the sign-off's own process (about 6 GB) and the
                                                        kit's rule decks
``schist_ttm``              16.1 GB          1,030 s    its own process (about 5 GB) and the kit's rule
                                                        decks, 2 to 3 GB each
``schist_ttm_sp``           14.0 GB          3,362 s    its own process, a routing check's tile of 6 GB
                                                        and the kit's rule decks
=========================== ================ ========== ==================================================

The three trees held 42.5 GB together at 2,055 s, and the machine had 43.1 GB used and 4.1 GB
available, the run's worst sample. Most of the time each tree held 8 to 13 GB:

======= ======= ============ ============== ===================== =================
Seconds Used GB Available GB ``schist_ttm`` ``schist_ttm_lp_eco`` ``schist_ttm_sp``
======= ======= ============ ============== ===================== =================
305     19.8    27.4         4.7            5.3                   6.2
1,204   31.3    15.9         11.2           11.0                  8.5
1,500   37.1    10.1         12.1           12.5                  11.7
2,055   43.1    4.1          11.1           17.5                  13.9
3,306   38.8    8.4          13.2           12.4                  12.7
4,207   31.2    16.0         8.9            9.2                   12.6
======= ======= ============ ============== ===================== =================

Three side by side therefore leave less than the 6 GB that ``make signoff`` must keep free, even
without the fourth of release-6, and two at the largest peaks measured take 33.6 GB with 0.6 GB for the
rest of the machine, which leaves about 13 GB. ``SIGNOFF_LEVELS`` is 2 by default from this run on,
and the single-port derivative, whose sign-off takes longest, starts first. The layouts and the own
checks share the two slots with the sign-offs. ``make signoff`` now runs the sampler for its whole
time and prints the least available memory and each sign-off's peak.

Not measured here: the other five configurations' peaks, and the peaks under the release bars. The
release run of 1.5.1 measures all eight at the new default.
