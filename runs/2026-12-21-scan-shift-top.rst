Top: scan shift through every chain
===================================

The scan shift simulation now runs on the top's placed netlist, with the four
slice copies and the admission taken from the partitions' own placed scan
netlists. All 37 chains of the design are shifted from the top's ports: the
top's own three and the 34 that run inside the partitions. In the top's
netlist the partitions' scan ports are reached through input and output
buffers and repair inverters, so the script follows each partition chain's
scan input, scan output and clock through those repeaters to the top's ports
and adds their inversions to the polarity that it expects. Every such path
has an even number of inverters on the present layout.

Both resets (``rst_n``, ``reg_rst_n``) are held inactive, ``test_mode`` and
``scan_en`` are held high, and ``clk`` and ``reg_clk`` shift together at
100 MHz. The placed DEFs were used as they stood::

   make -o build/sou_top/place.def -o build/sou_slice/place.def \
     -o build/sou_admission/place.def scan-shift-sou_top

Result
------

The run passed in 181 s, of which the simulator's build of the flat design
(4,909 top cells, 4 x 29,528 slice cells and 2,332 admission cells, about
125,000 in all) took 174 s on 4 threads and the 1,786 shift cycles 0.6 s.
It needed 1.6 GB. Some lines of its output::

   scan_out[34]: 488 flops, pattern out after 488 cycles
   scan_out[35]: 861 flops, pattern out after 861 cycles, inverted
   scan_out[36]: 75 flops, pattern out after 75 cycles, inverted
   scan_out[7] (u_slice0 scan_out[7]): 521 flops, pattern out after 521 cycles, inverted
   scan_out[31] (u_slice3 scan_out[7]): 521 flops, pattern out after 521 cycles, inverted
   scan_out[33] (u_admission scan_out[1]): 326 flops, pattern out after 326 cycles
   sou_top: 37 chains, 18944 flops, 1786 shift cycles: PASS

==========================  ======  =================  ======
chains                      count   flops per chain    flops
==========================  ======  =================  ======
top ``clk``                 2       488, 861           1,349
top ``reg_clk``             1       75                 75
each slice copy             8       7 x 528, 521       4,217
admission                   2       326, 326           652
whole design                37                         18,944
==========================  ======  =================  ======

Induced failure
---------------

In a copy of the top's netlist the scan input of
``u_regs.count_q[6][19]``, the 245th flop of the chain from ``scan_in[34]``,
was tied low, and the script was run on that copy with the same models::

   sed '/u_regs.count_q\[6\]\[19\]\$_SDFF_PP0_ /,/\.SI(/ s/\.SI(_0524_)/.SI(1'"'"'b0)/' \
     build/ci/netlist/scan/sou_top.v > build/ci/scan/sou_top_cut/sou_top.v

It failed with exit code 1, and the other 36 chains still passed::

   sou_top: scan_out[34]: the pattern never comes out of the chain of 488 flops
   sou_top: 37 chains, 18944 flops, 1786 shift cycles: FAIL

The same cut, on a small level with one partition copy behind buffers and
inverters, is a case of the script's tests, beside a pass of that level.

Not checked
-----------

The models are zero-delay functions from the slow corner's Liberty, so the
run shows the order and polarity of every chain, not its shift timing, which
the shift mode of sign-off times. No capture cycle is simulated. The netlists
are those of placement, without the clock tree and the repairs of the later
stages.
