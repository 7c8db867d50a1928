Clock trees of the placed block
===============================

These runs built the trees of ``core_clk`` and ``hclk`` on the placed
6-tap netlist (RTL at b2c2fa3, die 1687.68 x 1417.5 um) and chose how the
tree stage is written.

Trunk and tree
--------------

``core_clk`` enters on the notch's east edge, 0.49 mm from the L's centroid.
The stage puts a root buffer (``sg13g2_buf_16``) at the centroid and one
repeater halfway along the trunk, holds both with ``set_dont_touch``, and
then builds the trees with clusters of 8 sinks, as IHP's Liberty limits
every net to a fanout of 8, and a skew bound of 0.3 ns.

The first try gave the tree builder the root's net and ``hclk`` as the nets
to build on. It built a tree under the root, but left the 111 nets behind
the clock gates as they were:

::

    Latency 4357.3 - 5763.6 ps, skew 1406.4 ps, largest slew at a register 7345.9 ps
    core_clk_root reaches a clock gate or divider 5710.0 ps before its last register

With no list of nets the builder keeps the held trunk, builds below the
root and balances the gated branches against the free ones. The trunk
stays as placed (``core_clk`` to ``core_clk_trunk`` at x = 748 um to
``core_clk_root`` at 932, 643 um).

Repair after the tree
---------------------

After the tree the constraints are read again, so that the port budgets take
their reference pins from the tree, and timing is repaired with setup at the
slow corner and hold at both, with 0.1 ns of hold margin for the SRAM inputs.
The worst path then ran from ``scan_mode`` through the reset bypass to 5,500
reset pins. ``scan_mode`` is held by case analysis in both sign-off modes, so
the layout constraints now leave it untimed.

====================================  ===============  ==============  ==============
figure                                gate nets left   tree below      and scan_mode
                                      without a tree   the root        untimed
====================================  ===============  ==============  ==============
core_clk skew, slow (ns)              1.41             0.32            0.33
core_clk latency, slow (ns)           4.36 .. 5.76     1.13 .. 1.45    1.42 mean
setup WNS after repair, slow (ns)     -1.40            -0.36           +0.34
hold WNS after repair, fast (ns)      -0.61            +0.10           +0.10
hold buffers                          9,600 (capped)   249             249
====================================  ===============  ==============  ==============

The skews in this table count the four SRAM clock pins as well, which the
tree reaches about 0.2 ns before the registers' mean. Without them, as
sign-off measures it, the routed core_clk skew is 0.15 ns at the slow corner.

The hold buffers of the last run mend 97 ends, among them scan inputs
(``SCD``) and the SRAM address inputs, whose worst end lacked 0.24 ns at the
start of the repair. The stage takes 30 seconds.

Not checked here: routed skew and the views, which the sign-off runs cover.
