Top: first routed pass
======================

The top (run top-4) was built on the routed partitions: their LEF abstracts,
and their Liberty views written one corner a session from the constraints
without the port drivers. It routed on M2 to M6 in the channels and margins
and on M7 over the partitions, with its supply grid on M7 to M9 joined to the
partitions' M6 pins, and its GDS was merged with the partitions' GDS.

The tree builder took each partition's clock pin as a sink with the insertion
delay that its view gives, and balanced it against the top's registers. At SS
on the clock stage's estimated wires:

==============  ==============  ======================  =========
sink            clk pin (ps)    insertion in view (ps)  sum (ps)
==============  ==============  ======================  =========
u_admission     309.0           155                     464
u_slice0, 2     199.1           249                     448
u_slice1, 3     213.6           249                     463
bridge regs     .               .                       470.0
merge regs      .               .                       471.9
==============  ==============  ======================  =========

The insertion delays are read from the views' max_clock_tree_path tables at
the clock pins' slew (31 ps), and the register figures are means over 490 and
861 clk registers. The partitions' registers so arrive 7 to 22 ps before the
top's, inside the 100 ps that the crossing budget holds for skew and OCV.

===================  =======  =======  =======
figure               groute   route    final
===================  =======  =======  =======
setup at SS (ps)     55.0     54.9     54.9
hold at FF (ps)      8.3      10.4     10.4
overflow (edges)     0        .        .
router markers       .        0        0
top cell area (um2)  902.5    905.3    905.3
===================  =======  =======  =======

All of these figures time the partitions by their views, so paths inside the
partitions are left out, and those through the register files rest on a
typical view. Flat timing across both levels, sign-off of the top and the
top's DRC, LVS, grid and IR drop were not run.
