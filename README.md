# Tywyn-SOU

Tywyn-SOU is the delivered-bitmap signal-ordering unit of an 800G NIC's
receive transport. It keeps a 256-packet delivered bitmap for each of 512
connections and reports a put-with-signal to the host as soon as every packet
of that signal's own range has arrived, in whatever order the packets came.
One record enters every cycle at 1.0 GHz. The unit is built in ASAP7 from one
admission partition, four placements of one slice partition and the top's own
logic, with 28 register-file macros.

<img src="doc/images/sou_top.png" width="480" alt="sou_top routed: admission at the west, four slices, merge strip at the east">

## Targets and results

Figures come from the whole sign-off runs of commits 6c41314 (admission), 0bf93db (slice) and
b0687e2 (top), whose RTL, constraints and layouts are those of this commit, and
from the runs named in the last column (`runs/runs.csv` and the records beside
it).

| target (the specification's) | result | run |
|---|---|---|
| 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | worst setup slack +26.8 ps (slice), +84.4 ps (admission), +51.8 ps (top), every mode and corner | `signoff run` of each level |
| hold at FF with 10 ps uncertainty | worst hold slack +9.6 ps (slice), +7.1 ps (admission), +9.7 ps (top) | `signoff run` of each level |
| same targets in flat timing across both levels, extracted | setup +26.6 ps, hold +9.7 ps, both modes at SS and FF | flat timing (`make flat-timing`) |
| one record per cycle, no stall | 1.000 records per cycle | bench `+test=workload` |
| completion at most 15 cycles after ingress | 13 cycles at most | bench `+test=workload` |
| SLVT at most 25% of cells | 0% | `make targets` |
| starting utilization 53% per partition | slice 53.5%, admission 53.9% | `make targets` |
| plain channels at most 12 um | widest 11.88 um | `make targets` |
| outline 2:1, long west to east | 367.2 x 183.6 um | top layout |
| static IR drop within 3% per rail (1% per partition, 2% top grid) | slice 0.92%, admission 0.44%; top grid 1.69% by the project's check (estimate, see below) | `signoff run`; `make top-ir` |
| about 125,000 cells, 28 macros | 139,128 placed cells (4 x 32,659, 3,018 and 5,474), 28 macros; 113,896 synthesized | layouts |

## State

Both partitions are signed off: `signoff run` gives SIGNOFF PASS for
`sou_slice` and `sou_admission` on their routed layouts (whole runs,
`build/signoff/sou_slice` and `build/signoff/sou_admission`, recorded in
`runs/signoff.csv`). The top is not signed off: `signoff run` on `sou_top` gives SIGNOFF OPEN, with every check
passing except power and IR drop, which the command cannot judge at this top
(below). Since the top is not signed off, the design as a whole is not signed
off.

Open, by class (each row of `signoff/pending` gives its figure):

- Command: at the top, `signoff` cannot judge power and static IR drop. The
  locked limits give the register files 1.5 mW each, but those macros sit
  inside the hardened partitions and the command stops. The project's
  `make top-ir` stands in: 1.69% worst drop on the top's grid (VSS at
  `u_slice1`), 2.49% with the slice's own 0.81% added. OpenROAD's own solver
  reads 4.3% on the same top, because it feeds each partition at the centre of
  its M6 pin straps, so this figure is an estimate.
- Estimates: every path through a register file rests on the kit's
  typical-only view of `fakeregfile_128x64`, derated 10%, and the macro has no
  layout, so DRC and LVS treat it as a black box.
- Verification weaknesses: eleven mutants survive over the three levels'
  draws (2 at the top, 6 in the slice, 3 in the admission), each with the
  reason why no legal stimulus reaches it in `runs/2026-12-21-mutants.rst`; the
  testbench holds `test_mode` and `scan_en` at 0, so the synchronizers' test
  bypass is simulated only by the scan shift runs of the partitions, and the
  top's own three chains are not shift-simulated; two lines of the register
  bridge (a request withdrawn by a register reset in mid-access) are not
  reached.

The RTL is frozen: later changes need a reason from a report, a review or a
failing test, given in the commit.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; kit macros, clock gates and synchronizers behind wrappers |
| `sim/` | simulation models of the kit cells and of the register file, for the project's own simulations |
| `tb/` | self-checking top-level testbench and its reference of the window rules (its misses would stand in `signoff/pending`) |
| `model/` | reference model in Python |
| `protocol/` | Murphi models of the window rules and of the slice pipeline (`make model`) |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, placement, clock tree, routing and view scripts per level |
| `tools/` | synthesis script, tool commands and versions: read `tools/README.rst` |
| `signoff/` | sign-off configurations, the locked limits and `signoff/pending` |
| `designs/` | design descriptions for sign-off |
| `scripts/` | the project's own checks: floorplan, targets, scan shift, unknown outputs after reset, flat timing, top IR |
| `doc/` | the plan, the interface specification, the review table and the integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Use

The project needs the installed sign-off command `signoff`, the tools named in
`tools/README.rst`, OpenROAD, KLayout, Verilator and Python 3 with pytest, and
the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`. Build outputs go
to `build/`, which is best a link to a folder outside the checkout.

| command | what it does |
|---|---|
| `make ci` | the test command: function sign-off of every level with coverage and mutants at the top, the flow through placement, equivalence of the placed slice, early sign-off of every level, the floorplan and scan checks and the unit tests (`.ci/run` installs what it needs and calls it) |
| `make final-LEVEL` | one level from synthesis to GDS (`sou_slice`, `sou_admission`, `sou_top`) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each level and the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order and budgets of every level, with the flat timing summary |
| `make model` | the protocol models, outside CI (Debian package rumur) |
