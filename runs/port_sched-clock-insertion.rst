Partition clock insertion delay
===============================

These trials lower the insertion delay of ``core_clk`` inside ``port_sched``
at the clock-tree stage. Each ran ``flow/clock_build.tcl`` and
``flow/clock_tree.tcl`` by hand on partition run 14's placed database
(137.376 um outline, RTL 3eb8c54) with the partition's environment, 4
threads. Arrivals are read at SS with propagated clocks, clock wires
estimated on M5 and placement parasitics, on the stage's ``clock_tree.odb``
unless a row says otherwise. Latest and earliest are the late arrival at
the flop clock pins (SRAMs and select loop registers left out, as the clock
check does), and the mean is midway between early and late, as the port
budgets count it.

Where the delay went
--------------------

With the committed flow of commit a40bff3 the latest flop arrives at 348.2
ps on this placement (run 13's routed figure is 328.8 ps). Its path is::

    core_clk port, driver on a 163 um net        83.5 ps at clkbuf_0 input (slew 181 ps)
    clkbuf_0_core_clk                            118.7 ps
    delaybuf_7 to delaybuf_10                    197.3 ps
    two levels of the gate tree                  256.4 ps at the ICGx1 clock pin
    ICGx1                                        292.6 ps
    two levels below the gate                    348.2 ps

Three causes add up:

* The pin's own driver carried the whole root net, 31 fF over 163 um to
  the middle of the partition, so the first buffers see the clock 58 to
  84 ps after the pin.
* The tree builder puts the 26 clock gates on an H-tree from the middle of
  their region. A gate 100 um from the pin, such as ``g_bank[3]``, is
  reached over about 280 um of tree, at 175 to 185 ps.
* ICGx1 takes 35 to 65 ps to drive the root of its own tree.

The gated registers then set the latest arrival. The delay buffers only
pad the faster branches, although the tree builder's own estimate also put
four of them on the port FIFO's branch, which was already late.

Fix
---

The clock-build stage now drives the partition's ``core_clk`` from a BUFx24
at the pin (``clkbuf_pin``). The pin lies under ``u_desc2``, so the buffer
stands beside the macro. From there a buffered branch of BUFx24, a buffer
every 80 um, runs to each group of clock gates (gates within 20 um of each
other share one branch, which gives 10 branches) and to the middle of each
of four regions of ungated registers, halved across the longer side. The
gates are sized to ICGx5 (SLVT), about 22 ps. The tree builder is given
the nets below the gates and the four regions' nets, and builds only
there. In the balancing stage each branch is measured by the mean of its
registers, and the early branches get BUFx4 delay buffers at the pin until
they lie within 5 ps of a goal 10 ps below the latest branch without delay.
The code runs only where the level has no ``partition_master`` setting,
and the settings are in the clock section of
``flow/port_sched_route_settings.tcl``.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - latest
     - skew
     - mean
     - setup WNS, TNS
   * - t0
     - flow of a40bff3
     - 348.2 ps
     - 48.2 ps
     - 300.7 ps
     - -0.83 ps, -1.03 ps
   * - t1
     - BUFx16f at the pin (build stage only)
     - 336.6 ps
     - 39.7 ps
     - 297.6 ps
     - not run
   * - t2
     - t1 and ICGx5 gates
     - 308.1 ps
     - 49.3 ps
     - 261.5 ps
     - -1.38 ps, -3.55 ps
   * - t3
     - branches from the pin, 60 um steps, no balance (build stage only)
     - 314.6 ps
     - 163.2 ps
     - 253.7 ps
     - not run
   * - t4
     - branch heads beside the pin, BUFx24, balance to the latest mean
     - stopped
     - not read
     - 320 to 335 ps by branch
     - not run
   * - t5
     - t4 with two register regions and a fixed goal
     - 310.4 ps
     - 23.0 ps
     - 278.5 ps
     - -0.37 ps, -0.37 ps
   * - t6
     - four register regions, goal 10 ps below the latest undelayed branch
     - 299.9 ps
     - 37.3 ps
     - 260.5 ps
     - -0.08 ps, -0.08 ps
   * - committed
     - t6 with the committed cell names, same result
     - 299.9 ps
     - 37.3 ps
     - 260.5 ps
     - -0.08 ps, -0.08 ps

In t3 the pin buffer drove every branch's first wire (11 wires of about 50
um), which cost 60 ps before the first repeater. In t4 the goal was taken
afresh each round from the latest branch, and branches delayed past it
raised it, so every branch climbed; the run was stopped before setup
repair. In t5 the north register region set the goal, and a branch delayed
past it became the latest (activate and wake queues at 310.4 ps).

In the committed run the latest flop is
``u_departure.u_release_queue.entry[774]``, on a branch without delay. By
branch (late arrivals, after setup repair):

.. list-table::
   :header-rows: 1

   * - branch
     - registers
     - delay buffers
     - earliest
     - latest
   * - gate of the release queue
     - 784
     - none
     - 289.9 ps
     - 299.9 ps
   * - ungated, northeast region
     - 1,545
     - none
     - 287.8 ps
     - 297.9 ps
   * - gate of the parked queue
     - 320
     - none
     - 284.5 ps
     - 288.5 ps
   * - ungated, northwest region
     - 1,545
     - none
     - 279.5 ps
     - 284.8 ps
   * - ungated, middle region
     - 1,545
     - 1
     - 275.4 ps
     - 286.5 ps
   * - gate of ``g_bank[3]``
     - 576
     - 2
     - 277.3 ps
     - 282.7 ps
   * - ungated, south region
     - 1,545
     - 1
     - 266.8 ps
     - 280.1 ps
   * - gate of the bucket queue
     - 152
     - 2
     - 271.6 ps
     - 280.2 ps
   * - 16 gates of the port FIFO
     - 768
     - none
     - 273.8 ps
     - 278.6 ps
   * - gate of ``g_bank[2]``
     - 576
     - 3
     - 271.7 ps
     - 275.7 ps
   * - gate of the enqueue queue
     - 80
     - 5
     - 273.4 ps
     - 274.4 ps
   * - gate of ``g_bank[0]``
     - 576
     - 1
     - 267.7 ps
     - 272.0 ps
   * - gate of ``g_bank[1]``
     - 576
     - 1
     - 268.1 ps
     - 271.6 ps
   * - gates of the wake and activate queues
     - 208
     - 2
     - 262.6 ps
     - 266.0 ps

The SRAM clock pins land at -44.4, -31.6, -41.0, -40.7 and -38.5 ps against
the flop mean (t0: -42.2, -37.2, -29.5, -42.4 and -33.7 ps), and the design
area grows from 13,630 to 13,645 um2.

What is open
------------

* These are placement estimates on the clock-tree stage. The routed
  insertion, skew and hold of a full partition run with this tree have
  not been measured, and run 13's 328.8 ps stays the signed-off figure
  until then. t0's estimate, 348.2 ps, lies 19 ps above run 13's routed
  figure, on a different placement.
* The latest arrival is still about 100 ps over the 200 ps that the
  specification plans. The remaining delay is the pin buffer (35 ps), the
  branch to the far side of the partition (100 to 130 ps), and the trees
  below the gates and in the register regions (about 90 to 120 ps with
  the gate).
  Shallower trees in more regions, or clock gates cloned to their
  register groups, were not tried.
* The partition's ``core_clk`` pin now drives one BUFx24 input (2.3 fF)
  where it carried a 31 fF net, and the flop mean is about 40 ps earlier.
  The top reads both from the partition's abstract and timing views, which
  must be written again.
