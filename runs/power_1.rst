Run power_1: breakdown of release 2.1's power
=============================================

Release 2.1's routed layouts (commit 3dd1cb9, the build of run release_5)
were timed for power at the typical corner with the workload activity that
sign-off annotated on their final netlists (``make
runs/power_breakdown_2.1.txt``, generator ``flow/power_breakdown.py``).
The report is ``runs/power_breakdown_2.1.txt``. A flop's clock-pin part is
its internal power in a second pass in which only the clock nets and the
clock gates' enables switch.

The totals agree with sign-off within 0.5%::

  Total 15.218 mW against sign-off's power_mw 15.269 mW: -0.34 %, which agrees within 2 %.
  Total 13.244 mW against sign-off's power_mw less four lanes 13.304 mW: -0.45 %, which agrees within 2 %.
  Block total 74.116 mW against sign-off's power_mw 74.381 mW: -0.36 %, which agrees within 2 %.

======================== ============= ============= =============
group                    lane, mW      top own, mW   block, mW
======================== ============= ============= =============
clock network            8.549         12.448        46.645
register internal        0.873         0.328         3.821
combinational            1.658         0.464         7.097
SRAM                     4.133         0.000         16.531
leakage                  0.005         0.003         0.022
total                    15.218        13.244        74.116
======================== ============= ============= =============

The five largest shares of the block are the lanes' clock trees (12.79 mW,
17.3%), the lanes' upper and lower buffer SRAMs (8.29 and 8.24 mW, 11.2%
and 11.1%), the top's ``cclk`` tree across the strip (4.88 mW, 6.6%) and
the clock network of the top's rate meters (4.85 mW, 6.5%).

The lane clocks 1,283 flops in every cycle: the 753 ungated ``rclk`` flops
and 530 behind the seven path-monitor gates, whose enables stay high on the
workload (duty 1.000), although a single-byte monitor owns one word in four
at STM-16. Most of those flops change well under once a microsecond. The
read side reads the addressed buffer half in every core cycle (0.50 reads a
cycle on each macro) while the head moves in 0.714 of the cycles, so 0.286
reads a cycle are of a word already read. At the top, 1,668 of 2,025 flops
are clocked in every ``cclk`` cycle, among them 666 with an enable, and the
counter SRAM alone sits behind a gate (duty 0.011).

The SRAM figures rest on the timer's weighting of the access states by each
pin's duty, which gives 4.13 mW a lane, where the access energy of the
macros' Liberty views times the access rates gives 7.73 mW. That second
figure is an estimate and is not used in the totals.

Not checked: the default target ``runs/power_breakdown.txt`` on this tree's
own layouts, which waits for release 3.0's sign-off runs, and the failure on
a total more than 2% from sign-off, which has no case. The case that must
fail, a corrupt activity line, fails as expected (``make
power-breakdown-bad``).
