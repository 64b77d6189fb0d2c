Flat timing across both levels
==============================

The top's routed netlist (run top-5) was linked flat with the routed netlists
of the slice (slc-4) and the admission (adm-5), 150,348 cells in all, and
timed with extracted parasitics in both modes at SS and FF (``make
flat-timing``, one session a corner, about 20 s each). Each of the five
partition copies took its partition's parasitics by its instance path. Both
partitions' parasitics are sign-off's own extraction of the same layouts,
since their sign-off layout runs had been made on the very DEF that the flow
left. The top had no sign-off run on its layout at the time, so its
parasitics were the flow's ``final.spef``. The constraints are the top's own SDC of each mode,
with 5% OCV on cells and nets, 30 ps of setup and 10 ps of hold uncertainty,
and port delays counted from the mean clock arrival over the registers of
every level.

Both corners pass. No net that drives a load lacks parasitics, and no
endpoint is unconstrained. The worst slack of each mode and corner:

=====  ======  ==========  ============================  =========  ============================
mode   corner  setup (ps)  where                         hold (ps)  where
=====  ======  ==========  ============================  =========  ============================
func   SS      26.6        inside u_slice1 (progress     18.4       inside u_slice0 (scan link
                           count)                                   into u_prepare.r8_conn[4])
func   FF      271.0       top port cpl_ready            9.7        inside u_slice0 (scan link
                                                                    into r5_tag[5])
shift  SS      68.8        top port rst_n (its 1 ns      18.4       as in func
                           bound)
shift  FF      540.3       top port rst_n                9.7        as in func
=====  ======  ==========  ============================  =========  ============================

The worst path of each kind at the binding corners (setup at SS, hold at FF,
functional mode):

========  ==================  =====  ======================================================
check     kind                ps     worst path
========  ==================  =====  ======================================================
setup SS  inside a partition  26.6   u_slice1/u_progress.p11_missing[57] to prg_missing[6]
setup SS  across partitions   175.9  u_admission/rec_base[13] to u_slice3/r5_base[13]
setup SS  at top ports        44.4   cpl_ready to u_fifo.count_q[3]
setup SS  top logic           54.9   u_regs.stale_q[3] to u_regs.count_q[1][31]
hold FF   inside a partition  9.7    u_slice0/upd_base[15] to u_slice0/r5_tag[5] (SI)
hold FF   across partitions   30.3   u_admission/cmd_rdata[24] to u_regs.cmd_rdata_q[24]
hold FF   at top ports        11.0   reg_wdata[18] to u_bridge_reg.hold_wdata[18]
hold FF   top logic           11.2   u_bridge_reg.u_done_sync.u_stage1 to u_stage2
========  ==================  =====  ======================================================

The crossing from the admission to the farthest slice keeps 176 ps at SS, so
the partition budgets hold in the assembled design. Flat timing agrees with
each level alone to within a picosecond where they can be compared: the
slice's own sign-off gave 26.8 ps of setup and 9.6 ps of hold, and the top's
final stage 54.9 ps of setup on its own logic.
Hold is the same in both modes because the scan flop's Liberty has no
condition on its SI checks, so the scan links are checked in functional mode
as well.

A first run, made before the slice's sign-off run had finished, took the
slice's parasitics from the flow's extraction. The inside figures then
repeated the slice's own flow report, not its sign-off:

========================  ===============  ===================
slice parasitics (ps)     flow extraction  sign-off extraction
========================  ===============  ===================
setup inside a partition  14.1             26.6
hold inside a partition   10.7             9.7
setup across partitions   176.3            175.9
========================  ===============  ===================

The script was also run on a copy of the slice's netlist without one buffer
(``rebuffer1``, which drives ``scan_en`` inside the slice). It failed at
both corners and ``make flat-timing`` exited non-zero::

   problem: link: [WARNING STA-9702] Nothing drives 4 net(s) that are read, first u_slice0/net1.
   problem: parasitics u_slice0: ... net scan_en has no pin rebuffer1:A.
   problem: func: Warning: There are 16896 unconstrained endpoints. 16888 counted, first u_slice0/clear_addr[0]$_SDFFE_PP0P_/SE
   flat timing SS FAIL: 51 input or constraint problems

``tests/test_flat_timing.py`` keeps that case on a small two-copy design
(``tests/cases/flat``), with a missing SPEF, a period too short and an
output without a delay, each of which must fail.

Nine carry outputs of adders drive nothing and have no parasitics. They are
listed and not counted. The top's inputs ``reg_wdata[31:24]`` drive nothing
either and are listed apart from the endpoints. The script excuses every top
input without a load in this way and does not read the unread inputs that
the sign-off configurations allow. Those agree with it: the top's
configuration allows ``reg_wdata[31:24]``, because no writable register has
bits 31 to 24, and the admission's allows the reserved ingress bits
``in_data[71:64]``, which the top passes on to the admission's pins.

In this run the top's figures rest on the flow's extraction, and in both runs
the paths through the register files rest on their typical view with a 10%
derate, so they are estimates. Slew, capacitance and pulse width are left to
sign-off. ``make signoff``, which runs flat timing once the top's layout is
built, was only checked with ``make -n``.

Second run, on the signed-off layouts
-------------------------------------

The second run read every level from its last whole sign-off run
(``build/signoff/LEVEL``: netlist and sign-off's own extraction at both
corners). Each of those runs names the digest of the same ``final.def`` that
the flow left, so the script took sign-off's extraction at every level. The
top had been rebuilt on its changed constraints, in which shift mode bounds
both resets by one 10 ns shift cycle instead of one core cycle, so
``rst_n`` no longer leads the shift-mode setup figures. Both modes pass at both
corners.

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS (ps)
     - hold at FF (ps)
     - worst setup path
   * - func
     - 26.6
     - 9.7
     - inside ``u_slice2``, progress count (``p11_missing[57]`` to ``prg_missing[6]``)
   * - shift
     - 560.6
     - 9.7
     - ``reg_rst_n`` to ``reg_ack`` through the test bypass

Setup across partitions is 167.5 ps at SS (``u_admission`` to ``u_slice3``,
``rec_psn[19]``), at the top's ports 49.2 ps (``cpl_ready`` into the FIFO
count) and in the top's own logic 51.7 ps (a counter). Hold across partitions
is 24.7 ps at FF.

Sign-off's extraction of the top has no parasitics on the nets of
``reg_wdata[31:24]``, so in this run those eight inputs are also listed with
the nine carry outputs among the 17 drivers without parasitics, and none of
them is counted.
