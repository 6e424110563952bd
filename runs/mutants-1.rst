Surviving mutants after release 1.0
===================================

The sign-off draw of mutants left five survivors in signoff-2, signoff-eco-1 and release-1: numbers 5,
10 and 24 of the thirty over all modules and 90 and 106 of the twenty in control logic. Each was looked
at against the specification.

Mutant 10 removes the reset of the first flop of the core's synchronizer of the register request. A
register write raised while ``core_rst_n`` is asserted waits, as the interface description says, and if
``reg_rst_n`` withdraws it after the core's reset synchronizer has released the core but before the
request synchronizer has sampled it, the core must never see it. With the mutant, the stale first stage
carries the request through and the write lands. ``+test=resets`` now does exactly that four times, with
the withdrawal 0.6, 2.6, 4.6 and 6.6 ns after the core's second edge after the release, and checks that
``BOUND`` keeps its reset value of 16 and that the write is not acknowledged. On an RTL copy with the
mutant it fails on both seeds:

.. code-block:: text

   %Error: ... cycle 15991: BOUND reads 45 after a write withdrawn by reg_rst_n before the core sampled it, expected 16
   BENCH FAIL

The other four cannot be reached by stimulus within the interface rules, and no test was added for them:

* Mutants 24 and 106 remove the reset of a tagger's ``tag_valid`` and of the tree's ``stale_present``.
  Each flop's next value is made only of state that the reset clears, so without its own reset it keeps
  its old value only from the asynchronous assertion to the next ``core_clk`` edge, where it loads 0. The
  core's reset synchronizer holds the block in reset for at least two edges after the release, so no
  register samples the old value. A scratch testbench that asserted the reset while each flop was 1
  passed six times on each of seeds 10 and 11.
* Mutants 5 and 90 hold a stale-tag compare of a queue head or a middle node at 0. Outside a drain the
  tree keeps heap order, and from 512 cycles into an epoch every stored tag of the previous epoch is below
  the watermark, so a stale head or node always sits under a valid parent with a tag at least as old,
  which the other terms of ``stale_next`` see. All twelve runs passed with each compare forced to 0.

``signoff run signoff/schist_ttm.toml --only bench,coverage,mutants,gatesim`` on the new testbench
(run signoff-tb-1) passed all four checks. The workload kept its 26,354 cycles, 109.78 M hits/s and
117.51 M tags/s, coverage stayed at 100% of lines and 99.3% of branches, and the gate-level runs of the
netlist passed.

================================= ============= =============
Figure                            release-1     signoff-tb-1
================================= ============= =============
Mutants caught, all               27 of 30      28 of 30
Mutants caught, control           18 of 20      18 of 20
``+test=resets`` cycles, seed 10  19,504        19,819
``+test=resets`` cycles, seed 11  19,572        19,881
================================= ============= =============
