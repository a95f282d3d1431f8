r07: shift-mode clocks of the top, own checks on the routed block
=================================================================

Flat timing of both levels (``make check-flat``) on the r06 databases met
the functional mode and missed hold in shift mode by 3.177 ns at the slow
corner and 1.285 ns at the fast corner. Grouped by start and end, the misses
were of three kinds:

.. list-table::
   :header-rows: 1

   * - paths
     - endpoints
     - worst, slow (ns)
   * - clk_afe FIFO words to their clk_dsp read registers (D pins)
     - 93
     - -3.177
   * - handshake, snapshot and Gray-pointer crossings (D pins)
     - 185
     - -2.945
   * - clk_afe scan chains, flop to flop (SCD pins)
     - 15
     - -0.629
   * - APB outputs, rpt_ready and one scan output at the ports
     - 39
     - -1.744

Two causes were read from the paths. The tree builder had copied the clk_afe
root mux 15 times, and in shift mode scan_clk reached each copy through
buffers of its own that repair had placed on what is a data net in the
functional mode, so neighbouring flops of one clk_afe chain were clocked up
to 1.3 ns apart. And scan_clk reached the clk_afe and pclk trees about 2.5 ns
before the clk_dsp tree, whose delay line and trunk are deeper.

The tree is now built without gate copies. After the register trees are
built, the tree stage times scan_clk through each root mux and puts a line of
buffers ahead of the scan input of the clk_afe and pclk muxes until their
mean register arrival in shift mode matches clk_dsp's::

    shift arrival clk_afe 2.950 ns against 5.477 ns, +19 stages
    shift arrival pclk 2.714 ns against 5.477 ns, +21 stages
    shift arrival clk_afe 5.952 ns against 5.461 ns, -4 stages
    shift arrival pclk 5.972 ns against 5.461 ns, -4 stages
    shift arrival clk_afe 5.457 ns against 5.461 ns, +0 stages
    shift arrival pclk 5.471 ns against 5.461 ns, +0 stages

That left up to 1.26 ns of hold miss on the functional paths into D pins
between the domains, which carry nothing while scan_en holds every flop on
its scan input, and 0.05 to 0.1 ns on two scan inputs. The shift SDC sets
aside the hold of those D-pin paths alone, and the top's scan inputs hold
0.2 ns past their clock's mean arrival in the functional SDC, where the flow
repairs hold.

Results
-------

Commit 3064017's flow from an empty build, with the GDS written without time
stamps (commit e75ee5d). Slack from the flow's
extraction.

.. list-table::
   :header-rows: 1

   * - level
     - setup WNS after ECO (ns)
     - hold WNS after ECO (ns)
     - router violations
     - hold cells
   * - pnc_part
     - +0.072
     - +0.091
     - 0
     - 0.927%
   * - pnc_top
     - +0.829
     - +0.100
     - 0
     - 0.257%

The project's own checks on these databases, all passing:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - func setup +0.089 ns, func hold +0.247 ns slow and +0.012 ns fast;
       shift hold +0.184 ns slow and +0.059 ns fast; no unread parasitics
   * - RAM clock schedule
     - tap RAMs -1.279 to -1.313 ns slow, -0.518 to -0.533 ns fast; report
       RAMs -1.481 and -1.488 ns slow, -0.566 and -0.569 ns fast; within
       0.2 ns, the report RAMs at the slow corner by only 0.012 ns
   * - insertion and skew
     - at most 3.888 ns from the port, 2.386 ns from a partition's pin; skew
       0.409 ns in the partition, 0.715 ns across the block
   * - hold-buffer area
     - partition 0.927%, top 0.257%, block 0.778%
   * - static IR drop (TopMetal2 every 100 um, activity 0.2)
     - partition 1.025% VDD, 0.326% VSS; top 0.202% VDD, 0.115% VSS
