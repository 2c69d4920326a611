Release 2.0 through global route with the chain start rule (r25)
================================================================

Run r25 repeats r24 with one change of the stitch: a 2.0 chain starts on a
flop that could also end one (``chain_start_may_end``). It ran in the working
checkout from the stitch stage to global route, at four router threads, with
the instruction stack's advance window still at 0.95 to 1.05 ns on estimated
wires.

The new stitch moved placement enough that the clock tree needed a second
delay ahead of the ``core_clk`` root. The tree stage put the second delay in
place of the first, which it left unloaded, and the data stack ended at
0.625 ns, below its window of 0.70 ns. The stage now chains each further root
delay behind those already there. No 1.x tree took more than one root delay
(the 1.0 tree has one, ``core_clk_tree_delay_3``, and 1.4 none), and the 1.0
and 1.4 trees were built again with the changed stage and came out byte-equal.

Result
------

Every chain end met its bound: the core chains 78.4 um at most from their
pins, chain 7 735.6 um from ``scan_in[7]`` and 744.6 um from ``scan_out[7]``
(bound 815 um). The spare check passed (18 groups placed within 15 um of their
points, largest reach 292 um against 300 um).

Bank path classes, slack in ns (the project's path report of the run, clocks
ideal at placement and propagated at global route, estimated wires):

============================== ========== ========== ========== ==========
Class                          Place      Global     Global     1.4 global
                               slow setup slow setup fast hold  slow setup
============================== ========== ========== ========== ==========
F1 into the instruction banks  -0.486     +0.681     +0.228     +0.609
F2, bank to bundle register    -0.261     +0.696     +2.175     +1.162
Host read, instruction bank    -0.583     +0.601     +2.207     +0.774
Data bank to load register     -0.486     +0.516     +2.021     +0.597
============================== ========== ========== ========== ==========

At placement the SRAM clocks are ideal, so the advance is not in those
figures; the worst placed slack of the whole design was -0.538 ns, 6.2% of
the period, and +0.101 ns once the tree was built (``post_tree``).
The clock tree held the instruction stack at 0.964 ns, the data stack at
0.741 ns and the audio stack at 0.793 ns ahead of their launching flops, on
estimated wires. At global route the worst slow setup slack was +0.500 ns,
the worst hold +0.052 ns, and global routing overflowed on 231 tracks
(Metal2 161; 1.4: 269), most at the east mouth of the data channel.

Both read classes closed with margin, but F2 stood 0.47 ns and the host read
0.17 ns below 1.4, so the window was raised to the one derived in the
specification from the 1.4 layout (1.015 to 1.130 ns extracted, 1.13 to
1.24 ns on the tree's estimated wires) for r26.

The picture ``r25-derivative-global-route.png`` was not kept: the picture
script did not yet read the 1024x64 LEF and drew the banks as empty boxes.
Not run: the floorplan check and any sign-off step.
