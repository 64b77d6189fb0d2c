First whole sign-off of every level
===================================

Each level was run whole with ``signoff run`` on its routed layout, the
partitions first. The first runs failed on the points below. Each was mended
at its cause, and the last whole runs (``build/signoff/LEVEL``) are recorded in
``runs/signoff.csv``.

Admission
---------

The first run failed four checks besides the missing specification::

    FAIL  crossings    3 of 4 items passed
            fail reset/rst_n: rst_n to base_wr_en_q[0]: stage 1 of 2 (base_wr_en_q[0]) must feed one flip-flop ...
    FAIL  lvs          6 of 7 items passed
            fail wells: 62 n-wells reach no tap (fill every row)
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.1056 % (at most 1), 7.74 mV at clkbuf_leaf_9_clk (29.376, 35.37)
    FAIL  structure    5 of 6 items passed
            fail unread_input: 8 unread inputs not listed ...

Synthesis had folded the reset synchronizer's test bypass into an OA222 gate
with a consensus term, so the raw ``rst_n`` stayed structurally on 210
functional registers with ``test_mode`` at 0. The bypass is now built from kit
cells (an inverter and an AO22). The unfilled rows came from the placement
blockages in front of the register-file pins, which the final stage now
removes before fill. The drop sat in the rows between the register-file
pairs, which carry the clock root; the admission's grid went from a 5.4 um to
a 2.7 um strap pitch. The reserved ingress bits 71 to 64 are listed as unread.

Slice
-----

The only failure besides the record was mutants, 21 of 30 caught (85%
needed); the bench gained the cases in the mutants record of the same day.

Top
---

The first run failed structure, crossings, exceptions, sdc, power, ir and
levels. The bridge's crossings were listed as synchronizers and qualified
data, and the partitions' reset pins as crossings that their own runs check.
Two reset-to-port bounds matched no path in functional mode, because the
reset reaches ``in_ready`` and ``reg_ack`` through the synchronizers'
asynchronous pins there, and were removed; the shift-mode bound on the test
bypass to ``reg_ack`` stays. Ports that the specification gives no budget
(clocks, resets, test and scan) got entries, with 200 ps on the scan ports in
functional mode. After the top was rebuilt, shift mode missed by 47 ps on
``rst_n`` to a top register, since ``test_mode`` hands the reset to all 1,400
top registers; the reset bound in shift mode is now one shift cycle.

Power and IR drop cannot run at the top: the locked limits give
``fakeregfile_128x64`` 1.5 mW, and the command stops because those macros sit
inside the hardened partitions. The project's top drop check stands in
(``make top-ir``, its own record).

.. list-table::
   :header-rows: 1

   * - level
     - first whole run
     - last whole run
     - setup at SS (ps)
     - hold at FF (ps)
     - IR drop
   * - sou_slice
     - FAIL: mutants
     - PASS
     - 26.8
     - 9.6
     - 0.915%
   * - sou_admission
     - FAIL: crossings, lvs, ir, structure
     - PASS
     - 84.4
     - 7.1
     - 0.439% (1.106% before)
   * - sou_top
     - FAIL: structure, crossings, exceptions, sdc, power, ir, levels
     - OPEN: power, ir
     - 51.8
     - 9.7
     - not judged; 1.69% by the project's check

The bench gained directed cases after these whole runs (the protocol models'
counterexamples and the admission's mutant cases), and the partitions now run
every bench run. The function checks were run again on the final bench at
every level (``build/signoff/adm_func3``, ``slice_func3`` and ``top_func3``):
design, bench, coverage and mutants pass at each, with 99.57% of lines and
99.38% of branches covered at the top. The layouts, constraints and RTL did
not change, so the other checks of the whole runs stand.
