Register reset against single accesses
======================================

The bench gained a run, ``register_resets``, in which ``reg_rst_n`` cuts one
register access at a time while eight connections keep the ingress busy. The
request is raised at a falling edge of ``reg_clk`` with the register side
idle, so the next rising edge takes it. The reset comes at a chosen time after
that edge, or after ``in_ready`` rises at the end of a command, for 0.8 ns or
2.3 register cycles. A read of the outcome is raised in the first ``reg_clk``
cycle after the release. Every register command holds the ingress once, so
the bench counts the falls of ``in_ready`` to tell how often a MAP read or an
install was performed.

.. list-table::
   :header-rows: 1

   * - case
     - cut access
     - reset after the taking edge
     - outcome checked
   * - request not yet seen
     - INSTALL_BASE write, UNMAPPED clear
     - -1.5 ns and 0.05 ns (before the next ``clk`` edge)
     - not performed, no ingress stall, ``reg_ack`` low at once
   * - request in flight
     - INSTALL_BASE write, UNMAPPED clear, MAP read
     - 0.6 to 80 ns
     - performed at most once, exactly once if acknowledged or if its
       ingress hold began
   * - done still high
     - MAP read
     - 0.2 to 24.2 ns after ``in_ready`` rises, with the acknowledge held
       three cycles in half of them
     - performed exactly once, the read after the release answered with its
       own entry
   * - install started
     - INSTALL
     - 3, 20 and 42 cycles into its hold, reset up to 9 register cycles
     - entry installed once (two holds for the install and the read), no
       acknowledge, traffic decided against the new entry

Every reset also checks that ``reg_rdata`` keeps its value until the
release, in the existing runs as well. At the end the run reads all eight map
entries and INSTALL_BASE and compares the number of ingress holds with the
commands performed. The run takes 24,720 cycles and 0.4 s in the simulator.

Results
-------

The run fails with 13 errors of two kinds, and every other check of the run,
the scoreboard included, passes::

    ERROR register_resets cycle 2440: INSTALL_BASE write cut 0.05 ns after the taking edge, reset 0.8 ns: performed although the reset came 0.050 ns after the edge that took it, before the core could see it
    ERROR register_resets cycle 10920: MAP read cut 0.05 ns after the taking edge, reset 0.8 ns: performed although the reset came 0.050 ns after the edge that took it, before the core could see it
    ERROR register_resets cycle 14257: reg_rdata changed from 0x80005658 to 0x80004c21 during a register reset
    BENCH FAIL (13 errors)

Sign-off's function checks (``--only design,bench``, with coverage at the
top) fail at every level on this run alone, 12 of 13 bench items at the top
and 11 of 12 at the slice and the admission::

    FAIL  bench        12 of 13 items passed, 56 s
            fail run/test=register_resets: BENCH FAIL (13 errors)
    ERROR coverage     1 of 2 items passed, 58 s
            error run: run test=register_resets of sou_tb does not pass: BENCH FAIL (13 errors)

The register side clears its request level with a synchronous reset, so the
level stays high until the next ``reg_clk`` edge after ``reg_rst_n`` is
asserted, and the core sees a request that it had not seen when the reset
came. The specification says that such an access is not performed. The same
register side updates ``reg_rdata`` at an acknowledge that falls on the first
edge in reset, where the specification says that ``reg_rdata`` keeps its
value. A scratch copy of the register side with an asynchronous clear of the
request and acknowledge, and no ``reg_rdata`` update in reset, passed the run
with no error.

Fix
---

Both misses are faults of the RTL, so the register side was changed after the
freeze: the synchronized register reset now clears the request level and the
acknowledge flop asynchronously, which also stops an acknowledge in flight
from loading ``reg_rdata``, and ``reg_ack`` is the acknowledge flop itself.
The two flops have no scan twin in the kit and join no chain. With the fix
the top's function checks pass (``signoff run signoff/sou_top.toml --only
design,bench,coverage``)::

    PASS  bench        13 of 13 items passed, 64 s
    PASS  coverage     3 of 3 items passed, 66 s

The same change added a check that ``reg_rdata`` is zero after an
acknowledged write, as the interface description now states. On a scratch
copy of the register file that answers a write with its own data, the
installs run fails on it::

    ERROR installs cycle 288: reg_rdata is 0x00010909 after the write to 0x0002 was acknowledged

In 24 of the cut accesses the core's done level was still high at the
release, and 25 new requests were held back by the synchronized done of the
old access. The core finished 25 accesses whose request had been withdrawn,
the two branches of the core-side bridge that no run had reached before.

Checks seen to fail
-------------------

Each new check was seen to fail once on a scratch copy of the bench in which
a plusarg inverts that check's expected outcome (16 inversions, each of which
failed the run with the check's own message), and on scratch copies of the
bridge RTL:

.. list-table::
   :header-rows: 1

   * - bridge change
     - result
   * - done raised for a withdrawn request
     - fails, the read after the release returns the old entry
   * - withdrawal forgotten once the request rises again
     - fails, the install's acknowledge answers the read (entry reads 0)
   * - new request not held back by the old done
     - no further error; the two-edge reset synchronizer of the register side
       already outlasts the core's done

Coverage
--------

Sign-off measures coverage only when every run passes, so before the fix it
reported an error and the figures were taken from a scratch copy in which the
two failing checks print instead of failing. The fixed RTL gives the same
figures on the committed bench.

.. list-table::
   :header-rows: 1

   * - bench
     - lines
     - branches
   * - before the run
     - 935 of 939 (99.57%)
     - 321 of 323 (99.38%)
   * - with ``register_resets``
     - 939 of 939 (100%)
     - 323 of 323 (100%)

Mutants of the fixed RTL are drawn by each level's whole sign-off run.
