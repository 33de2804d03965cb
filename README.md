# Constance-QB

Constance-QB is the request-for-quote book slice of an FX and credit trading ASIC. It keeps
the eight best dealer quotes for each of 256 instruments, both sides and four size tiers,
takes quotes on four 96-bit west ports, answers a 16-bit query with the whole sorted row
exactly 7 cycles later and sends a top-of-book update east whenever a row's best quote
changes. Quotes leave the book when they expire, through a timing wheel in each bank. The
block is flat, in ASAP7, with one clock at 1171.875 MHz (853.333 ps), about 76,000 cells
and 40 SRAM macros. The specification is the plan ([doc/plan.rst](doc/plan.rst)), and
everything seen at the ports and registers is in the interface specification
([doc/interface.rst](doc/interface.rst)). Chip integration takes the block from its views
and the integration notes ([doc/integration.rst](doc/integration.rst)).

![Finished layout of release 1.3 (run 63; run 69 gave the same DEF)](runs/layout.png)

## Status

**Release 1.3 is commit 68757f4, whose layout is that of commit 1bb960c.** It lays release 1.2's
netlist out again in the same floorplan, with the same macro places, pins, power grid, outline
and die, and recovers power and area: the repairs' margins come from release 1.2's own
endpoints, the scan chains are stitched along the clock gates, surplus hold buffers are taken
back on the routed layout, a threshold swap moves logic with setup to spare to
higher-threshold cells of the same size, the SRAM clock chains go first in the main route on M6
and M7, so that the chain ECO no longer runs, and the three SRAM clock chains that the other taps
leave latest start on the root net by the port (plan, Timing margins, Clocking and scan and SRAM
clock structure; [runs/022_power_recovery.rst](runs/022_power_recovery.rst),
[runs/023_sram_lead.rst](runs/023_sram_lead.rst)). The RTL, the testbench, the directed cases
and both modes' constraints are those of release 1.2, and the synthesized netlist has release
1.2's SHA-1 (c35aaf6c). 68757f4 changes, against 1bb960c, only the pending list (60bb263), the
clock report's failing case (f3766f4), and records.

On a clean clone of 68757f4 placed beside the locked limits, with an empty build folder,
`make signoff SIGNOFF_ARGS=--record` (runs 69 and 70) ended in **SIGNOFF PASS** with 29 classes
passed, lock and frozen among them, and the latency figures, the power breakdown and the
project's own checks that the target runs after it passed. The flow gave the routed and finished
databases of run 63 byte for byte (5_route SHA-1 52a5381b, 6_final.def 68873d6b), and the
sign-off wrote runs/signoff.csv equal to the committed copy. In the same clone the release run,
`signoff run signoff/constance_qb.toml --release`, ended in **SIGNOFF PASS** with 30 classes passed,
lock, frozen and record (25 of 25) among them (run 72), and `make views`, `make views-check`,
`make hand-off-gds` and `make hand-off-gds-broken` passed (run 73). `make ci` through `.ci/run` passed on
a second clean clone of 68757f4 with an empty HOME (run 71). Runs 63 to 67 (record 023), on
clones of 1bb960c and 60bb263, had given the same figures; their build folders were lost when
the machine was shut down. The commits after 68757f4 change records, docs and the pending list
(the row grt_overflow goes, since the global route that detailed routing starts from has no
overflow, record 023); no input of the flow or of the sign-off.

Release 1.3's first layout, commit b1f47f8 (runs 55 to 58, record 022), also signed off, but
the two SRAMs of bank 1 row s3 led the registers by 34.3 and 34.5 ps at FF, below the plan's
window of 45 ps. On the release layout all 40 lead inside both windows (FF 50.9 to 79.2 ps).

Against release 1.2 (run 43), on the sign-off's own figures at SS on the workload: the
cells' power fell from 26.640 to 24.356 mW (8.6% lower), the hold buffers from 4,257 to
1,476, the cell area from 15,525.8 to 15,229.2 um2, and setup rose from +25.1 to
+45.4 ps; hold at FF is +7.5 ps (release 1.2: +13.8). The cells' power missed its
target of 10% (pending, cell_power_target).

Release 1.2's [frozen] table, which compared its layout with release 1.1's base layers, is
gone: this layout has new base layers throughout. The frozen class now starts from
signoff/interface_1_2.def, which scripts/interface_def.py generates from release 1.2's
finished DEF (its ports, pins and outline), and keeps the ports, pins, pin order and
outline, so the interface is shown unchanged.

**Release 1.2 is commit 8eac71f**, signed off by runs 43 and 44
([runs/021_chain_eco.rst](runs/021_chain_eco.rst)), **release 1.1 is commit c4392ae**,
signed off by runs 37 and 41 ([runs/020_fifth_signoff.rst](runs/020_fifth_signoff.rst)),
and **release 1.0 is commit 9361852**, signed off by runs 31 and 32
([runs/017_fourth_signoff.rst](runs/017_fourth_signoff.rst)). Each builds from its own
checkout.

The RTL was frozen at commit 8c0ca19 on a die of 403.812 x 289.440 um. After the freeze,
every quote pin gained an input register and the output data registers a reset load, each
for a reason from a report or a review (plan, Changes after the freeze).

Open items. Which kind each is:

- **Targets not met, on the pending list:** the cells' power is 8.6% below release 1.2's,
  where 10% was the target (cell_power_target; five layouts tried, runs/022 and runs/023).
  Two of the 102 SRAM clock chain nets keep 4.3 and 17.3 um of wire off the rule, over the
  chain check's bound (sram_chain_rule).
- **Limits of the kit:** the SRAMs have typical-only views, so every slack, lead, power and
  drop figure is an estimate; the kit has no LVS deck and no antenna rules.
- **Limits of the sign-off tool:** the DRC deck runs on a sample of 238 of the die's 1,189
  windows, and 141,905 markers in 16 stock rules are not judged; equivalence is proved with
  scan_en at 0 only.
- **Within the specification's bar:** one mutant survives, a wheel macro clocked on the other
  edge, which no port can see (runs/004).
- **Not in scope, said plainly:** capture through the SRAMs is not tested (plan, Clocking and
  scan), and no flat timing of the block inside a chip was run. The 834 hold buffers left on
  paths from the input ports come from the repairs' ideal input drivers, which this release
  does not change. The pending list of the release commit 68757f4 still holds the row
  grt_overflow, which took the first full global route's figure and named its layer wrongly
  (M5 for M3); the commit after it removes the row (record 023).

## Targets and results

| Target | Specification | Result | Commit, run |
|---|---|---|---|
| Sustained quotes per 1,000 cycles | at least 1,000 | 1,000 | 68757f4, run 70 (bench workload) |
| Query to response, worst bank | at most 7 cycles | 7 in all four banks, on the RTL and on the synthesized and final netlists | 68757f4, run 70 (bench and gate simulation, latency test) |
| Quote to top-of-book, worst tier | at most 9 cycles | 9 | 68757f4, run 70 (bench latency) |
| Cells (synthesized) | planned 75,894 (the statement of work's estimate was 85,000), at most 170,000 | 75,894 at ENTRIES 8, 40 macros; netlist SHA-1 c35aaf6c, release 1.2's | 68757f4, run 70 |
| Cells' power, workload, SS (sign-off total less macros) | at least 10% below release 1.2's 26.640 mW, so at most 23.976 mW | 24.356 mW, 8.6% lower (estimate; not met, pending cell_power_target); first layout 24.296 mW | 68757f4, run 70 (power breakdown) |
| Hold buffers in the finished layout | at most half of release 1.2's 4,257 | 1,476 | 68757f4, run 70 (power breakdown) |
| Cell area (cell_area_um2) | below release 1.2's 15,525.8 um2 | 15,229.2 um2 | 68757f4, run 70 |
| Utilization after the scan swap | 62% | 62.23% | 68757f4, run 70 (own check) |
| Outline | 1.4:1, frozen die | die 403.812 x 289.440 um, core 399.492 x 285.120 um | 68757f4, run 70 |
| Die area | at most 116,880 um2 | 116,879 um2 | 68757f4, run 70 |
| Interface (ports, pins, pin order, outline) | release 1.2's | 0 changes (frozen class, from release 1.2's finished DEF) | 68757f4, run 70 |
| SLVT share | at most 28% of cells | 3.43% (release 1.2: 12.10%) | 68757f4, run 70 (own check) |
| Coverage (lines, branches) | 90% | 100%, 100% | 68757f4, run 70 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 68757f4, run 70 |
| Global-route overflow before detailed routing | none | 0 on the global route that detailed routing starts from (the update after the global-route repair); the first full route ended 1 track over the adjusted capacity on 1 M3 edge, 0 edges short of free tracks; release 1.2: 0 | 68757f4, run 69 (flow log) |
| Router DRC markers | none | 0 | 68757f4, run 70 (routing) |
| Keep-out, M1 to M4 shapes and instances inside | none | 0 | 68757f4, run 70 (own check) |
| Setup slack after routing, func, SS | at least +35 ps (release 1.3) | +45.4 ps (sign-off, estimate; release 1.2: +25.1); +43.6 ps (flow, estimate) | 68757f4, run 70 |
| Hold slack after routing, FF | at least 0 | +7.5 ps (sign-off, estimate), at bank 1 row s1 d0's ce_in; +10.7 ps (flow, estimate); release 1.2: +13.8 | 68757f4, run 70 |
| Slew at SS, every pin | at most 320 ps | worst 278.2 ps | 68757f4, run 70 |
| Clock skew at the port registers | at most 42.7 ps | 20.2 ps (FF), 26.1 ps (SS) | 68757f4, run 70 |
| SRAM clock lead of each of the 40 SRAMs, FF / SS | 45 to 163 ps / 21 to 161 ps (plan) | FF 50.9 to 79.2 ps, SS 74.1 to 120.6 ps, all inside (flow's extraction, estimate); first layout: FF 34.3 to 81.7 ps, 2 below | 68757f4, run 70 (clock report) |
| SRAM chain wire off the wide rule | at most 1.0 um a pin (plan) | 2 of 102 nets over, worst 17.31 um against 3.00 um (not met, pending sram_chain_rule); release 1.2: 4 of 103 over | 68757f4, run 70 (own check) |
| Static IR drop at SS, M9 straps fed along their length | at most 3% per rail, 18.9 mV at 0.63 V | VDD 1.82% (11.5 mV), VSS 1.57% (9.9 mV) (estimate) | 68757f4, run 70 |
| Power, workload, SS | | 223.6 mW, 199.2 of it in the macros (estimate; release 1.2: 225.9) | 68757f4, run 70 |
| Hold buffers on SRAM inputs / SRAM clock buffers | | 0 / 102 (release 1.2: 11 on 8 pins / 103) | 68757f4, run 70 (clock report) |
| Scan shift at 250 MHz | passes | 16 chains of 1,267 to 1,298 flops, 20,578 flops, pass | 68757f4, run 70 (own check) |
| Hand-off GDS is the signed-off GDS | same bytes | same bytes: hand-off and finished GDS both SHA-1 7a8cc46f, the GDS that run 72 read | 68757f4, run 73 |
| DRC, LVS, equivalence, gate simulation | pass | pass | 68757f4, run 70 |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed (lock and frozen included), then the power breakdown and own checks passed | 68757f4, run 70 |
| Release run | SIGNOFF PASS at the release bars | SIGNOFF PASS, 30 passed (lock, frozen and record 25 of 25 included), figures equal to run 70's | 68757f4, run 72 |

Runs and their records are in [runs/](runs/runs.rst).

## Building and testing

The project needs the installed `signoff` command (the project's sign-off), the four
implementation tools described in [tools/README.rst](tools/README.rst), the OpenROAD flow
scripts in `$FLOW_HOME` with the ASAP7 platform, Verilator, OpenROAD and Python 3.

The test command, which CI runs through `.ci/run` (82 minutes with an empty HOME and a bare
environment on a clean clone of the release commit 68757f4, run 71, while the release
sign-off shared the machine; 28 minutes alone on release 1.2's commit 927b195, run 45), is
below. The command is

    make ci

It runs the reference model's checks, the testbench with coverage and mutants through
`signoff run signoff/constance_qb.toml --only lock,design,bench,coverage,mutants`,
synthesis, the full-size flow through placement, the floorplan and scan check, the early
sign-off run on the placed design, the placed-slack check, the equivalence proof of the
placed netlist, the flow on through detailed routing, the routed ECO and the GDS, the
keep-out check, the chain check with its failing cases, the failing cases of the power
breakdown, the margin comparison and the scan-link listing, the check of router DRC markers
and routed slack, the clock report's failing case, the equivalence proof of the final
netlist, the hand-off views with their load check (and that check's failing case), and the
layout picture. The chain ECO of release 1.2 no longer runs (`CHAIN_ECO=1` brings it back).

| Target | What it does |
|---|---|
| `make model` | reference model checks and the directed cases in tests/cases/ |
| `make bench` | the twelve testbench runs on the RTL, as sign-off runs them |
| `make synth` | synthesis to `build/synth/constance_qb.v` |
| `make floorplan`, `place`, `cts`, `route`, `finish` | the layout stages, each redone only when its inputs change |
| `make eco` | the finished layout that the checks, views and sign-off read: the main flow's, since the chains go first in the main route; with `CHAIN_ECO=1`, release 1.2's metal-only ECO of the SRAM clock chains on it (flow variant eco) |
| `make power-breakdown` | the cells' power, count, area and Vt mix by group (clock network, registers, logic, hold buffers, port and repair buffers), the hold buffers by stage and protected pin, and the gated registers with their enables' activity, from the last sign-off run; `power-breakdown-broken` shows it failing |
| `make stage-defs` | the DEF and netlist of the placed, tree and routed databases where they are missing, which the power breakdown reads and asks for |
| `make margins-tables`, `make hold-margins` | each endpoint's hold slack at FF and setup slack at SS at each repair's view, on the flow's extraction and on the sign-off's, and their comparison by stage; `hold-margins-broken` shows the comparison failing |
| `make scan-links` | each scan link with its hold buffers, both flops' clock arrival at FF and its length; `scan-links-broken` shows it failing |
| `make check-chains` | each SRAM clock chain net's wire by layer and width against the bound of 1.0 um a pin off the rule; `check-chains-broken` shows it failing |
| `make check-floorplan` | utilization, keep-out, pin sides, macro orientation, chains and layers |
| `make check-keepout` | counts every M1 to M4 shape and every instance inside the keep-out of the finished layout; `check-keepout-broken` shows it failing |
| `make pin-table` | writes doc/pins.rst from the finished layout's pins; `pin-table-broken` shows it failing |
| `make equiv` | equivalence of a netlist with the RTL |
| `make views` | the hand-off views in build/views (`VIEW_DIR`): GDS, LEF, Liberty at SS and FF, netlist, SPEF and both modes' SDC at each corner |
| `make views-check` | loads the views as the chip does, for each corner and mode, and fails on any unmatched pin, port or cell; `views-check-broken` shows it failing |
| `make signoff` | the whole sign-off on the finished layout, then the power breakdown and the project's own checks (query latency per bank on the RTL and both netlists, scan shift, four-state reset check, SLVT share, clock report, chain check, floorplan and keep-out); `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make hand-off-gds` | fails unless the hand-off GDS and the finished layout's GDS are byte for byte the GDS that the last sign-off run read; run it after `make signoff` and `make views`; `hand-off-gds-broken` shows it failing |
| `make clock-report` | the registers' and each SRAM's clock arrival, each SRAM's lead at FF and SS against the plan's windows, the four checks of the lead per SRAM, the SRAM clock buffers and the hold buffers on SRAM inputs; `clock-report-broken` shows it failing |
| `make latency-figures` | each bank's query latency from a sign-off report; `latency-figures-broken` shows it failing |

`build/` is meant to be a link to a folder outside the checkout (for example under
`/var/cache`), so that every run starts from committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| sim/ | our simulation models of the two SRAM macros |
| tb/ | the self-checking testbench |
| model/ | the Python reference model and its case generator |
| tests/cases/ | directed cases written by the model |
| constraints/ | SDC for the func and shift modes |
| flow/ | floorplan generator, layout settings and hooks |
| tools/ | everything that names the implementation tools |
| scripts/ | the project's own checks and the picture script |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| doc/ | specification, interface, design review and integration notes |
| runs/ | run table and records |
