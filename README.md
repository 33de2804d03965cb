# Constance-QB

Constance-QB is the request-for-quote book slice of an FX and credit trading ASIC. It keeps
the eight best dealer quotes for each of 256 instruments, both sides and four size tiers,
takes quotes on four 96-bit west ports, answers a 16-bit query with the whole sorted row
exactly 7 cycles later and sends a top-of-book update east whenever a row's best quote
changes. Quotes leave the book when they expire, through a timing wheel in each bank. The
block is flat, in ASAP7, with one clock at 1171.875 MHz (853.333 ps), about 78,000 cells
and 40 SRAM macros. The specification is the plan ([doc/plan.rst](doc/plan.rst)), and
everything seen at the ports and registers is in the interface specification
([doc/interface.rst](doc/interface.rst)). Chip integration takes the block from its views
and the integration notes ([doc/integration.rst](doc/integration.rst)).

![Finished layout of release 1.4 (run 76; run 75 gave the same DEF)](runs/layout.png)

## Status

**Release 1.4 is commit 9893f73, whose layout is that of commit 1f22b2a.** It mends the query
port's flow control and lays the mended RTL out anew in release 1.3's floorplan, with the same
macro places, pins, power grid, outline and die. Three testbench cases written from the
interface failed on release 1.3's RTL, and now pass: a burst of 256 tier-0 queries against a
quote in every cycle on port 0 (quote0_ready was low in 193 cycles), three tick intervals with
a full bucket in every bank and each interval's queries in bursts (785 quotes per 1,000 cycles,
now 1,000), and the owed top-of-book updates under a query flood (none during 6,000 cycles,
now 38 cycles apart at most). The query port now stops while a bank is behind on its quotes or
has a late owed read, and a late owed read waits for due evictions (interface, Query port and
Top-of-book port; plan, Changes after the freeze; [runs/024_query_port.rst](runs/024_query_port.rst)).
The interface specification also states the owed reads' order, the tick spacing of 4,096
cycles and the outcomes it had left open. The constraints, the directed cases and the flow's
scripts are those of release 1.3.

On a clean clone of ad738d5 placed beside the locked limits, with an empty build folder,
`make signoff SIGNOFF_ARGS=--record` (run 76) ended in **SIGNOFF PASS** with 29 classes passed,
lock and frozen among them (0 changes to ports, pins, pin order and outline against release
1.2's finished DEF), and the latency figures and the power breakdown passed. The own checks
stopped at the chain check, whose pending row did not yet name the new layout's nets; in the
same clone moved to e4281d0 `make own-checks` passed (run 77). The flow gave the routed and
finished databases of the scratch flow of 1f22b2a (run 75) byte for byte (5_route SHA-1
97822cab, 6_final.def 44f1e59b). The commits after ad738d5 change the testbench (one more
part, owed reads against due evictions), the pending list, the chain check's failing case,
docs and records; no input of the flow. In the same clone moved to 9893f73, the release run,
`signoff run signoff/constance_qb.toml --release`, ended in **SIGNOFF PASS** with 30 classes
passed, lock, frozen and record (26 of 26) among them, with run 76's figures (run 79), and in
the clone moved to e51a09e `make views`, `make views-check`, `make hand-off-gds` and `make
hand-off-gds-broken` passed (run 80): the hand-off GDS and the finished GDS are both SHA-1
670c604c, the GDS that run 79 read. `make ci` through `.ci/run` passed in 51 minutes on a clean
clone of 4899239 with an empty HOME, beside the release run (run 81). The commits after
9893f73 change docs and records only.

Against release 1.3 (run 70), on the sign-off's own figures: setup at SS is +39.0 ps (release
1.3: +45.4), hold at FF +10.4 ps (+7.5), the cells' power 24.502 mW (24.356), which is 8.0%
below release 1.2's 26.640 mW where 10% was the target, the hold buffers 1,415 (1,476), the
cell area 15,359.4 um2 (15,229.2) and the synthesized cells 77,978 (75,894). The new layout
has thirteen SRAM clock chain nets over the chain check's bound (release 1.3: two) and 4
tracks of overflow on the global route that detailed routing starts from (release 1.3: 0);
both are on the pending list.

**Release 1.3 is commit 68757f4**, signed off by runs 70 and 72
([runs/023_sram_lead.rst](runs/023_sram_lead.rst)): release 1.2's netlist laid out anew with
less power and area.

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

- **Targets not met, on the pending list:** the cells' power is 8.0% below release 1.2's,
  where 10% was the target (cell_power_target; five layouts tried for it in release 1.3,
  runs/022 and runs/023; release 1.4's new layout gives 24.502 mW).
  Thirteen of the 102 SRAM clock chain nets keep 2.5 to 8.8 um of wire off the rule, over the
  chain check's bound (sram_chain_rule). The global route that detailed routing starts from
  ends 4 tracks over the adjusted capacity on 4 gcell edges, all with free tracks, and detailed
  routing leaves 0 markers (grt_overflow). No layout change was tried for these in release 1.4.
- **Limits of the kit:** the SRAMs have typical-only views, so every slack, lead, power and
  drop figure is an estimate; the kit has no LVS deck and no antenna rules.
- **Limits of the sign-off tool:** the DRC deck runs on a sample of 238 of the die's 1,189
  windows, and 142,059 markers in 14 stock rules are not judged; equivalence is proved with
  scan_en at 0 only.
- **Within the specification's bar:** one mutant survives, a wheel macro clocked on the other
  edge, which no port can see (runs/004).
- **Known behaviour, stated in the interface:** while evictions are due, the late owed read's
  rule can hold query_ready low for one cycle when the eviction scan moves to its next group
  of 64 rows. Under bursty queries the queries pay: in the burst throughput test 35 to 51 of
  an interval's 1,024 queries are still waiting at the next tick.
- **Not in scope, said plainly:** capture through the SRAMs is not tested (plan, Clocking and
  scan), and no flat timing of the block inside a chip was run. The 655 hold buffers left on
  paths from the input ports come from the repairs' ideal input drivers, which this release
  does not change.

## Targets and results

| Target | Specification | Result | Commit, run |
|---|---|---|---|
| Sustained quotes per 1,000 cycles | at least 1,000 | 1,000 on the workload, and 1,000 with bursty queries and a full bucket in every bank (burst throughput part) | ad738d5, run 76 (bench) |
| Quote port under a query burst | quote0_ready high while port 0 offers a quote in every cycle and 256 tier-0 queries come back to back (interface, Quote ports) | high in every cycle; the 256 queries taken in 1,020 cycles | ad738d5, run 76 (bench, query_flood run) |
| Owed updates under a query flood | each owed read within 38 cycles of room or of the one before (interface, Top-of-book port) | all ten during the flood, 38 cycles apart at most | ad738d5, run 76 (bench, tob_stall run) |
| Query to response, worst bank | at most 7 cycles | 7 in all four banks, on the RTL and on the synthesized and final netlists | ad738d5, run 76 (bench and gate simulation, latency test) |
| Quote to top-of-book, worst tier | at most 9 cycles | 9 | ad738d5, run 76 (bench latency) |
| Cells (synthesized) | planned 75,894 (the statement of work's estimate was 85,000), at most 170,000 | 77,978 at ENTRIES 8, 40 macros | ad738d5, run 76 |
| Cells' power, workload, SS (sign-off total less macros) | at least 10% below release 1.2's 26.640 mW, so at most 23.976 mW | 24.502 mW, 8.0% lower (estimate; not met, pending cell_power_target); release 1.3: 24.356 mW | ad738d5, run 76 (power breakdown) |
| Hold buffers in the finished layout | at most half of release 1.2's 4,257 | 1,415 | ad738d5, run 76 (power breakdown) |
| Cell area (cell_area_um2) | below release 1.2's 15,525.8 um2 | 15,359.4 um2 | ad738d5, run 76 |
| Utilization after the scan swap | 62% | 62.32% | e4281d0, run 77 (own check) |
| Outline | 1.4:1, frozen die | die 403.812 x 289.440 um, core 399.492 x 285.120 um | ad738d5, run 76 |
| Die area | at most 116,880 um2 | 116,879 um2 | ad738d5, run 76 |
| Interface (ports, pins, pin order, outline) | release 1.2's | 0 changes (frozen class, from release 1.2's finished DEF) | ad738d5, run 76 |
| SLVT share | at most 28% of cells | 3.69% | e4281d0, run 77 (own check) |
| Coverage (lines, branches) | 90% | 100%, 100% | ad738d5, run 76 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | ad738d5, run 76 |
| Global-route overflow before detailed routing | none | 4 tracks over the adjusted capacity on 4 gcell edges of the global route that detailed routing starts from, all with free tracks (not met, pending grt_overflow); release 1.3: 0 | 1f22b2a, run 75 (flow log) |
| Router DRC markers | none | 0 | ad738d5, run 76 (routing) |
| Keep-out, M1 to M4 shapes and instances inside | none | 0 | e4281d0, run 77 (own check) |
| Setup slack after routing, func, SS | at least +35 ps (release 1.3) | +39.0 ps (sign-off, estimate), from an SRAM read to bank 0's merge; +44.4 ps (flow, estimate) | ad738d5, run 76 |
| Hold slack after routing, FF | at least 0 | +10.4 ps (sign-off, estimate), on a scan link in port queue 0; +10.8 ps (flow, estimate) | ad738d5, run 76 |
| Slew at SS, every pin | at most 320 ps | worst 288.7 ps | ad738d5, run 76 |
| Clock skew at the port registers | at most 42.7 ps | 16.7 ps (FF), 17.6 ps (SS) | ad738d5, run 76 |
| SRAM clock lead of each of the 40 SRAMs, FF / SS | 45 to 163 ps / 21 to 161 ps (plan) | FF 57.5 to 78.5 ps, SS 94.5 to 119.6 ps, all inside (flow's extraction, estimate) | e4281d0, run 77 (clock report) |
| SRAM chain wire off the wide rule | at most 1.0 um a pin (plan) | 13 of 102 nets over, worst 8.84 um against 3.00 um (not met, pending sram_chain_rule); release 1.3: 2 of 102 | e4281d0, run 77 (own check) |
| Static IR drop at SS, M9 straps fed along their length | at most 3% per rail, 18.9 mV at 0.63 V | VDD 1.76% (11.1 mV), VSS 1.50% (9.5 mV) (estimate) | ad738d5, run 76 |
| Power, workload, SS | | 223.8 mW, 199.3 of it in the macros (estimate; release 1.3: 223.6) | ad738d5, run 76 |
| Hold buffers on SRAM inputs / SRAM clock buffers | | 0 / 102 | e4281d0, run 77 (clock report) |
| Scan shift at 250 MHz | passes | 16 chains of 1,270 to 1,302 flops, 20,582 flops, pass | e4281d0, run 77 (own check) |
| DRC, LVS, equivalence, gate simulation | pass | pass | ad738d5, run 76 |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed (lock and frozen included), then the latency figures and the power breakdown passed; own checks passed in run 77 | ad738d5, run 76 |
| Release run | SIGNOFF PASS at the release bars | SIGNOFF PASS, 30 passed (lock, frozen and record 26 of 26 included), figures equal to run 76's | 9893f73, run 79 |
| Hand-off GDS is the signed-off GDS | same bytes | same bytes: hand-off and finished GDS both SHA-1 670c604c, the GDS that run 79 read | e51a09e, run 80 |

Runs and their records are in [runs/](runs/runs.rst).

## Building and testing

The project needs the installed `signoff` command (the project's sign-off), the four
implementation tools described in [tools/README.rst](tools/README.rst), the OpenROAD flow
scripts in `$FLOW_HOME` with the ASAP7 platform, Verilator, OpenROAD and Python 3.

The test command, which CI runs through `.ci/run` (51 minutes with an empty HOME and a bare
environment on a clean clone of 4899239, release 1.4's layout, while the release sign-off shared
the machine, run 81; run 78 before it stopped at the chain check's failing case, mended in
e4281d0), is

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
layout picture. The chain ECO of release 1.2 (flow/sram_chain_eco.tcl) stays in the tree outside
the build and CI; it last ran in release 1.2, commit 8eac71f, and `CHAIN_ECO=1` brings it back.
Release 1.4 needs no ECO or metal change beyond the main flow's own routed repair.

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
