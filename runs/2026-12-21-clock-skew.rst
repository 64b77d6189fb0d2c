Clock insertion delay and skew across both levels
=================================================

Sign-off measures the clock tree of each level alone, so the top's own
figures leave out the registers of the partitions. ``make clock-skew`` links
the design flat on the inputs of flat timing (each level's netlist and its
sign-off extraction at the corner, every partition copy by its instance path,
the top's constraints of each mode) and reads the early and late clock arrival
at every register clock pin in both modes at SS and FF. The pins are grouped
by the partition copy that holds them (``u_slice0`` to ``u_slice3``,
``u_admission``) or by the top's own logic (``sou_top``).

The sinks are the clock pins of the edge-triggered flops. Clock gates are not
sinks. The read and write clock pins of the 28 register files are listed on
lines of their own and are not part of the skew, because every partition port
is driven and read by a flop.

The skew between groups is the latest late arrival in one group minus the
earliest early arrival in another, taken over every ordered pair of groups. It
holds the spread of the tree and the early and late difference of the whole
clock path, so the shared part of the tree is counted too and the figure is an
upper bound for the budget's skew and OCV on unshared clock paths. It must not
exceed 100 ps.

Run on the release layouts
--------------------------

The run read the layouts of release 1.0 (the clean run of commit 37424bc),
and every level's sign-off run had been made on the same ``eco.def``, so the
netlists and parasitics are sign-off's own. Both corners ran side by side on
four threads each in 14 s. The whole summary is ``runs/clock_skew.txt``.

Every group has registers of ``clk`` in both modes, and ``reg_clk`` reaches
only the top's register bridge and its reset synchronizer (81 flops). No
register is left without a clock. The two modes give the same arrivals, since
the case analysis of shift mode does not touch the tree. The functional mode
at each corner:

=========  ===========  =====  =========  ==========  ==========  =========  ==========
corner     group        flops  min (ps)   mean (ps)   max (ps)    early min  late max
=========  ===========  =====  =========  ==========  ==========  =========  ==========
SS         u_slice0     4,219  388.8      400.7       411.2       357.0      446.2
SS         u_slice1     4,219  395.5      407.4       417.9       363.4      453.2
SS         u_slice2     4,219  388.8      400.8       411.2       357.0      446.3
SS         u_slice3     4,219  395.5      407.4       417.9       363.4      453.2
SS         u_admission  654    394.5      398.1       400.5       362.7      433.2
SS         sou_top      1,353  389.2      398.5       404.7       357.0      438.0
FF         u_slice0     4,219  201.7      208.7       216.0       185.7      233.1
FF         u_slice1     4,219  211.3      218.3       225.5       194.4      243.5
FF         u_slice2     4,219  201.8      208.8       216.0       185.7      233.2
FF         u_slice3     4,219  211.4      218.3       225.6       194.5      243.5
FF         u_admission  654    204.1      207.4       210.4       188.7      226.3
FF         sou_top      1,353  199.6      206.5       213.7       184.1      230.4
=========  ===========  =====  =========  ==========  ==========  =========  ==========

Min, mean and max are of the mid arrival, midway between early and late, which
is also how the port budgets count the mean arrival. The east slices
(``u_slice1``, ``u_slice3``) sit 6.7 ps later than the west ones at SS and
9.6 ps later at FF. The register files' clock pins lie between 397.7 and
410.2 ps at SS and between 207.9 and 221.7 ps at FF. These rest on the
register file's typical view and are estimates.

=======  =======  =========  ===============  ===============================
corner   clock    skew (ps)  mid spread (ps)  late and early group
=======  =======  =========  ===============  ===============================
SS       clk      96.2       29.1             ``u_slice3`` and ``u_slice0``
FF       clk      59.5       26.0             ``u_slice3`` and ``sou_top``
SS, FF   reg_clk  none                        registers in the top only
=======  =======  =========  ===============  ===============================

The mid spread is the latest mid arrival in the late group minus the earliest
in the early group. Both corners pass, with 3.8 ps to spare at SS. The rest
of the figure beyond the mid spread is the early and late difference along
about 400 ps of tree. The clock port and the root
buffer ``clkbuf_0_clk`` are shared by every pair of partitions and account
for 12.4 ps of it at SS, which flat timing credits back as clock reconvergence
pessimism on the crossing from ``u_admission`` to ``u_slice3``.

Failures seen
-------------

With a budget of 90 ps (``SKEW_BUDGET=90``) the same run failed at SS and
passed at FF, and ``make clock-skew`` exited non-zero::

   clk     func   skew 96.2 ps, budget 90.0 ps, FAIL: late u_slice3/u_prepare.r8_bm[229]$_DFF_P_/CLK, early u_slice0/u_history.entry_base[19]$_DFF_P_/CLK (...)
   clock skew SS FAIL: skew over the budget of 90.0 ps

With ``reg_clk`` expected in ``u_admission`` as well, it failed on the
missing group::

   problem: func reg_clk: no register of u_admission
   clock skew SS FAIL: 2 input or constraint problems

``tests/test_clock_skew.py`` runs the check on the small two-copy design of
flat timing (``tests/cases/flat``) and requires it to pass there, and to fail
on a budget below the skew, a group without registers, a clock that the
constraints do not define, a missing SPEF and a flop whose clock pin is cut
from the tree.

The loading steps of flat timing now stand in ``scripts/flat_load.tcl``,
which both checks source. Flat timing gave the same summary and the same path
reports on the release layouts after the change.

Later change
------------

The figure above counts the derate of the clock path that both ends share,
so it overstates the plan's budget, which is skew and OCV on unshared paths.
On the spare-cell base it read 108.6 ps at SS and failed (record "Spare-cell
base: clean sign-off run"). Commit 4d3a1f1 gives back the late-early
difference at the last pin that both ends' clock paths share (the root
buffer, 12.7 ps at SS), and the base's layouts then read 95.8 ps at SS and
66.4 ps at FF. ``runs/clock_skew.txt`` now holds the summary of the release
1.1 run.
