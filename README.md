# Constance-QB

Constance-QB is the request-for-quote book slice of an FX and credit trading ASIC. It keeps
the eight best dealer quotes for each of 256 instruments, both sides and four size tiers,
takes quotes on four 96-bit west ports, answers a 16-bit query with the whole sorted row
exactly 7 cycles later and sends a top-of-book update east whenever a row's best quote
changes. Quotes leave the book when they expire, through a timing wheel in each bank. The
block is flat, in ASAP7, with one clock at 1171.875 MHz (853.333 ps), about 77,000 cells
and 40 SRAM macros. The specification is the plan ([doc/plan.rst](doc/plan.rst)), and
everything seen at the ports and registers is in the interface specification
([doc/interface.rst](doc/interface.rst)). Chip integration takes the block from its views
and the integration notes ([doc/integration.rst](doc/integration.rst)).

![Finished layout of release 1.5 (run 88)](runs/layout.png)

## Status

**Release 1.5 is commit a1e490a, whose layout is that of commit 6a0f7fe.** It mends the
query port's stop rule and the urgent evictions' share of frames, and lays the mended RTL out
anew in release 1.3's floorplan, with the same macro places, pins, power grid, outline and
die. A testbench part written from the interface (query rate: one quote per cycle on random
tiers and ports, a full bucket due in every bank at every tick, a query every 4 cycles with
the tiers in turn) failed on release 1.4's RTL, which took 3,693 to 3,897 of 4,096 queries and
left up to 403 waiting at a tick, and now takes all of them with none waiting. A bank now
stops the query port only after two frames within four pass over a waiting quote, and an
urgent bank with few rows still due gives its evictions every third or every other frame, so
its inserts go on (interface, Query port; plan, Bank load per tick interval and Eviction
deadline; [runs/025_query_rate.rst](runs/025_query_rate.rst)). The routed ECO also repairs slew
once more on its final extraction, since the hold takeback had left a weak driver on a long
net in the first layout of the mended RTL.

On a clean clone of 6a0f7fe placed beside the locked limits, with an empty build folder,
`make signoff SIGNOFF_ARGS=--record` (run 88) ended in **SIGNOFF PASS** with 29 classes passed,
lock and frozen among them (0 changes to ports, pins, pin order and outline against release
1.2's finished DEF), and the latency figures and the power breakdown passed; the own checks
stopped at the chain check, whose pending row did not yet name the new layout's nets, and in
the same clone moved to a1e490a `make own-checks` passed (run 89). The commits after 6a0f7fe
change the docs, the pending list and the records; no input of the flow. In the same clone,
the release run, `signoff run signoff/constance_qb.toml --release`, ended in **SIGNOFF PASS** with 30 classes passed, lock, frozen and record (28 of 28) among them,
with run 88's figures (run 90), and `make views`, `make views-check`, `make hand-off-gds` and
`make hand-off-gds-broken` passed (run 91): the hand-off GDS and the finished GDS are both
SHA-1 4a01c0da, the GDS that run 90 read. `make ci` through `.ci/run` passed in 49 minutes on
a clean clone of f04dd02 with an empty HOME and a bare environment (run 92); the later commits
change the records and docs only.

Against release 1.4 (run 76), on the sign-off's own figures: setup at SS is +40.9 ps (release
1.4: +39.0, release 1.3: +45.4), hold at FF +9.2 ps (+10.4), the cells' power 24.471 mW
(24.502; release 1.3: 24.356), which is 8.1% below release 1.2's 26.640 mW where 10% was the
target, the hold buffers 1,543 (1,415), the cell area 15,386.6 um2 (15,359.4) and the
synthesized cells 77,316 (77,978; release 1.3: 75,894). Two SRAM clock chain nets are over the
chain check's bound (release 1.4: thirteen, release 1.3: two) and the global route that
detailed routing starts from ends 1 track over on 1 gcell edge (release 1.4: 4, release 1.3:
0); both are on the pending list.

**Release 1.4 is commit 9893f73**, signed off by runs 76 and 79
([runs/024_query_port.rst](runs/024_query_port.rst)): the query port's flow control mended
against query bursts.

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

- **Targets not met, on the pending list:** the cells' power is 8.1% below release 1.2's,
  where 10% was the target (cell_power_target; five layouts tried for it in release 1.3,
  runs/022 and runs/023; release 1.5's layout gives 24.471 mW). Two of the 82 SRAM clock chain
  nets keep 4.6 and 4.75 um of wire off the rule, over the chain check's bound
  (sram_chain_rule). The global route that detailed routing starts from ends 1 track over the
  adjusted capacity on 1 gcell edge, with free tracks, and detailed routing leaves 0 markers
  (grt_overflow). A partial placement blockage under the wheel pairs was tried for the
  overflow on the first layout of the mended RTL and made it worse (2 to 8 edges); nothing
  else was tried.
- **A check of the testbench beyond the interface:** the query rate part asks for a quote
  taken in every cycle with the tiers and ports drawn at random, which the interface does not
  promise (Quote ports). The sign-off's draws of the part (the RTL run and the gate runs on
  seeds 1 to 3) pass it; 2 of 120 scratch draws (simulator seeds 101 to 220) fail it, with 1
  and 4 cycles in which no quote was taken (runs/025).
- **Limits of the kit:** the SRAMs have typical-only views, so every slack, lead, power and
  drop figure is an estimate; the kit has no LVS deck and no antenna rules.
- **Limits of the sign-off tool:** the DRC deck runs on a sample of 238 of the die's 1,189
  windows, and 142,668 markers in 14 stock rules are not judged; equivalence is proved with
  scan_en at 0 only.
- **Within the specification's bar:** one mutant survives, a wheel macro clocked on the other
  edge, which no port can see (runs/004).
- **Known behaviour, stated in the interface:** while evictions are due, the late owed read's
  rule can hold query_ready low for one cycle when the eviction scan moves to its next group
  of 64 rows. Under bursty queries the queries pay: in the burst throughput test up to 3 and
  36 of an interval's 1,024 queries were still waiting at the second and third ticks (scratch
  simulations on six seeds). A lone quote under a query flood on its tier now reaches the
  top-of-book port in 15 cycles (release 1.4: 13), since the query port stops only after the
  second frame that passes over it. With the tiers drawn at random, one tier can for a while
  get more quotes than its bank takes, one every two cycles, and the ports then hold their
  ready low for a few cycles; no quote is lost (the scratch draws above).
- **Not in scope, said plainly:** capture through the SRAMs is not tested (plan, Clocking and
  scan), and no flat timing of the block inside a chip was run. The 655 hold buffers on
  paths from the input ports, which come from the repairs' ideal input drivers, were counted
  on release 1.3's layout and not recounted since.

## Targets and results

| Target | Specification | Result | Commit, run |
|---|---|---|---|
| Sustained quotes per 1,000 cycles | at least 1,000, with one quote of each tier in every four (interface, Quote ports) | 1,000 on the workload (tiers in runs of four, one on each port), 1,000 with bursty queries and a full bucket in every bank (burst throughput part, tiers in turn), and 1,000 with tiers and ports drawn at random on the sign-off's draws (query rate part; on 2 of 120 scratch draws the ports held their ready low in 1 and 4 cycles, as the interface allows, see Open items) | 6a0f7fe, run 88 (bench) |
| Queries at one per 16 cycles per tier under the rated quote load | all taken, at most a few waiting at a tick (interface, Query port) | 4,096 of 4,096 taken, none waiting at any tick (query rate part); release 1.4: up to 403 waiting | 6a0f7fe, run 88 (bench and gate simulation, query_flood run) |
| Quote port under a query burst | quote0_ready high while port 0 offers a quote in every cycle and 256 tier-0 queries come back to back (interface, Quote ports) | high in every cycle; the 256 queries taken in 1,014 cycles | 6a0f7fe, run 88 (bench, query_flood run) |
| Owed updates under a query flood | each owed read within 38 cycles of room or of the one before (interface, Top-of-book port) | all ten during the flood, 38 cycles apart at most | 6a0f7fe, run 88 (bench, tob_stall run) |
| Query to response, worst bank | at most 7 cycles | 7 in all four banks, on the RTL and on the synthesized and final netlists | 6a0f7fe, run 88 (bench and gate simulation, latency test) |
| Quote to top-of-book, worst tier | at most 9 cycles | 9 | 6a0f7fe, run 88 (bench latency) |
| Cells (synthesized) | planned 75,894 (the statement of work's estimate was 85,000), at most 170,000 | 77,316 at ENTRIES 8, 40 macros | 6a0f7fe, run 88 |
| Cells' power, workload, SS (sign-off total less macros) | at least 10% below release 1.2's 26.640 mW, so at most 23.976 mW | 24.471 mW, 8.1% lower (estimate; not met, pending cell_power_target); release 1.4: 24.502 mW, release 1.3: 24.356 mW | 6a0f7fe, run 88 (power breakdown) |
| Hold buffers in the finished layout | at most half of release 1.2's 4,257 | 1,543 | 6a0f7fe, run 88 (power breakdown) |
| Cell area (cell_area_um2) | below release 1.2's 15,525.8 um2 | 15,386.6 um2 | 6a0f7fe, run 88 |
| Utilization after the scan swap | 62% | 62.34% | a1e490a, run 89 (own check) |
| Outline | 1.4:1, frozen die | die 403.812 x 289.440 um, core 399.492 x 285.120 um | 6a0f7fe, run 88 |
| Die area | at most 116,880 um2 | 116,879 um2 | 6a0f7fe, run 88 |
| Interface (ports, pins, pin order, outline) | release 1.2's | 0 changes (frozen class, from release 1.2's finished DEF) | 6a0f7fe, run 88 |
| SLVT share | at most 28% of cells | 3.46% | a1e490a, run 89 (own check) |
| Coverage (lines, branches) | 90% | 100%, 100% | 6a0f7fe, run 88 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 6a0f7fe, run 88 |
| Global-route overflow before detailed routing | none | 1 track over the adjusted capacity on 1 gcell edge of the global route that detailed routing starts from, with free tracks (not met, pending grt_overflow); release 1.4: 4, release 1.3: 0 | 6a0f7fe, run 88 (flow log) |
| Router DRC markers | none | 0 | 6a0f7fe, run 88 (routing) |
| Keep-out, M1 to M4 shapes and instances inside | none | 0 | a1e490a, run 89 (own check) |
| Setup slack after routing, func, SS | at least +35 ps (release 1.3) | +40.9 ps (sign-off, estimate); +45.5 ps (flow, estimate) | 6a0f7fe, run 88 |
| Hold slack after routing, FF | at least 0 | +9.2 ps (sign-off, estimate); +9.5 ps (flow, estimate) | 6a0f7fe, run 88 |
| Slew at SS, every pin | at most 320 ps | worst 276.6 ps | 6a0f7fe, run 88 |
| Clock skew at the port registers | at most 42.7 ps | 14.4 ps (FF), 18.5 ps (SS) | 6a0f7fe, run 88 |
| SRAM clock lead of each of the 40 SRAMs, FF / SS | 45 to 163 ps / 21 to 161 ps (plan) | FF 60.7 to 77.1 ps, SS 90.0 to 124.5 ps, all inside (flow's extraction, estimate) | a1e490a, run 89 (clock report) |
| SRAM chain wire off the wide rule | at most 1.0 um a pin (plan) | 2 of 82 nets over, worst 4.75 um against 2.00 um (not met, pending sram_chain_rule); release 1.4: 13 of 102 | a1e490a, run 89 (own check) |
| Static IR drop at SS, M9 straps fed along their length | at most 3% per rail, 18.9 mV at 0.63 V | VDD 1.64% (10.4 mV), VSS 1.31% (8.3 mV) (estimate) | 6a0f7fe, run 88 |
| Power, workload, SS | | 223.7 mW, 199.3 of it in the macros (estimate; release 1.4: 223.8) | 6a0f7fe, run 88 |
| Hold buffers on SRAM inputs / SRAM clock buffers | | 0 / 82 | a1e490a, run 89 (clock report) |
| Scan shift at 250 MHz | passes | 16 chains of 1,273 to 1,303 flops, 20,606 flops, pass | a1e490a, run 89 (own check) |
| DRC, LVS, equivalence, gate simulation | pass | pass | 6a0f7fe, run 88 |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed (lock and frozen included), then the latency figures and the power breakdown passed; own checks passed in run 89 | 6a0f7fe, run 88 |
| Release run | SIGNOFF PASS at the release bars | SIGNOFF PASS, 30 passed (lock, frozen and record 28 of 28 included), figures equal to run 88's | a1e490a, run 90 |
| Hand-off GDS is the signed-off GDS | same bytes | same bytes: hand-off and finished GDS both SHA-1 4a01c0da, the GDS that run 90 read | a1e490a, run 91 |

Runs and their records are in [runs/](runs/runs.rst).

## Building and testing

The project needs the installed `signoff` command (the project's sign-off), the four
implementation tools described in [tools/README.rst](tools/README.rst), the OpenROAD flow
scripts in `$FLOW_HOME` with the ASAP7 platform, Verilator, OpenROAD and Python 3.

The test command, which CI runs through `.ci/run` (49 minutes with an empty HOME and a bare
environment on a clean clone of f04dd02, release 1.5's layout, while the sign-off shared the
machine, run 92), is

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
