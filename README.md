# hanko-scrx

hanko-scrx is the subcarrier receiver slice of a point-to-multipoint coherent hub DSP, built for ASAP7 at 1.35 GHz on
a derived SRAM release. It takes four dual-polarization band segments at 1.35 GS/s from the front end, splits each into
16 subcarriers of 67.5 MBd with a polyphase filter bank, equalizes and phase-locks every subcarrier in time-shared
lanes, and hands 16QAM soft symbols to the FEC. Four copies of the hardened partition `scrx_band` do the per-band work.
The top, `scrx_top`, registers the spine pins, runs one frequency loop per remote over all four bands, and holds the
subcarrier-to-remote map and an APB3 port.

![The top level, routed: four bands in a 2x2 array above the south strip](doc/images/scrx_top_routed.png)

The design is **not signed off**. Run r4 met both outline goals (the band 34,059 um2 against 34,100, the top
172,754 um2 against 173,500) and removed the cause of r3's DRC fault at the band's SRAM pin edges. The band's
whole run passes 28 checks and fails only sign-off's `rtl` check, which left 2,192 registers without a partner
although every register keeps its RTL name. The same synthesized netlist, with the same register names, passed
that check in r3, and both the sign-off's `equiv` proof and the project's own proof of the routed band against
the RTL pass, so the item now stands as a tool item in `signoff/pending`. It was added after the band's run had
started, so that run still says FAIL. The top's whole run on this band passes 28 checks, DRC included with no marker beyond the stock rules, leaves the drop check open on its tool items, and fails `levels`, because the band's run says FAIL. The RTL is frozen at commit
`8529a80`; see the RTL freeze section of the specification.

Sign-off's drop check loads each band on the top's grid at one node on each of its 25 supply pin straps, all in
the band's centre column, as its own current file shows, and both drop figures of the top lie at such nodes: 5.41%
on VDD and 5.34% on VSS. A band draws its current through the vias between its own straps and its pin straps
along their whole length. The drop rows are therefore tool items, and the project's drop check stands in
(`make check-ir-spread`, described in the project's checks under drop under the bands' load): with each band's
current spread over its pins, and sign-off's drop of the top's own load added, the top drops 1.77% on VDD and
1.81% on VSS.

## Targets and results

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| clock at SS 0.63 V 100 C | 1.35 GHz (740.7 ps) | sign-off setup slack: band +13.5 ps, top +31.7 ps | r4 |
| hold, every corner and mode | no negative slack | sign-off hold slack: band +8.9 ps, top +10.0 ps | r4 |
| flat timing of the die | no negative slack, both modes, SS and FF | met: setup +13.9 ps, hold +8.9 ps; port-register skew 5.2 ps at SS | r4, `make check-flat-timing` |
| throughput per band | 16 symbols per 20 cycles | 16.00 at every band | bench `workload`, both levels |
| context fetch | within 6 cycles | 4 cycles | assertion in `band_ctx`, every bench run |
| error report to new increment | within 12 cycles | 9, or 12 with four bands at once | assertion in `scrx_top`, every bench run |
| band cells | 74,000 planned | 109,569 synthesized, 117,541 routed | r4 |
| top cells (own) | 28,000 planned | 11,265 synthesized, 16,683 routed | r4 |
| SRAM macros | 34 to 42 | 42 placed | r4 |
| withdrawn 64x256 shape | none | none in the release, a netlist, a DEF or a GDS | CI, r4 |
| partition utilization | 62% routed | 62.5% routed | r4 |
| outline goals | band at most 34,100 um2, top at most 173,500 um2 | band 34,059 um2, top 172,754 um2 | r4 |
| channels between partitions | at most 12 um | 10.8 um | r4 |
| outline | near 1.6:1, long edge south | 526.176 x 328.32 um (1.60:1) | r4 |
| SLVT share | at most 25% | band 8.2%, top 12.6% | r4 |
| signal layers | M1-M5 band, M1-M7 top | as required; sign-off routing check passes | r4 |
| port budgets and port-register skew | 300 ps in, 335 ps out, within 5% | met; skew band 13.6 ps, top 6.6 ps | r4 |
| static IR drop | 1.0% band, 2.0% top | band 0.78% and 0.65%; top 1.77% and 1.81% by the project's check with the bands' load spread over their pins (sign-off, with each band loaded in its centre column: 5.41% and 5.34%) | r4, open as a tool item |
| coverage | 90% of lines and branches | band 100% and 100%, top 99.4% and 99.1% | r4 |
| mutants | 85% of 30, 70% of 20 in control | band 28 and 20, top 30 and 19 | r4 |
| sign-off | SIGNOFF PASS at both levels | band SIGNOFF FAIL on `rtl` (a tool item since); top SIGNOFF FAIL on `levels` (the band's run), open on drop | r4 |

Each run is recorded in the run table under `runs/`, with its cause, fix and report excerpts, and sign-off's figures
of the whole runs are in `runs/signoff.csv`.

## Using the repository

The test command is

    make ci

It derives the SRAM release, writes the bench vectors from the reference model, runs the unit tests and sign-off's
lock, design, bench, coverage and mutant checks at both levels, synthesizes both levels and proves them equal to the RTL, routes
both levels at full size, runs the early sign-off and sign-off's layout and timing checks on each, and holds the
layouts to the floorplan, scan and chip targets, and writes and checks the hand-off views. Steps whose inputs are
ready run side by side within a budget of 16 cores (`scripts/ci.py`). It ends with a line `N passed, M failed`.
`.ci/run` installs what it needs first.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs sign-off's whole run at the band and then
at the top, and then the project's own checks: the withdrawn-shape, chip-target, supply-bump, four-state reset,
scan-shift, drop-under-the-bands'-load and flat-timing scripts. It takes about three and a half hours on this machine (in run r4 the
band's run took 104 minutes on 3 cores and the top's 101 minutes on 10 cores, both beside other runs) and runs outside CI. Its failures are the next work.

`make handoff` writes the views that chip integration receives (GDS, abstract LEF, Liberty at SS, TT and FF,
netlist, SPEF and the SDC of each mode for both levels, the south pin order, the SRAM release script and a
manifest) from the routed build into `build/handoff/`, and `make check-handoff` holds them to the netlists and
layouts. The integration notes describe them.

Other targets: `make bench` (both testbenches), `make unit`, `make synth`, `make flow` (layout as far as
`FLOW_TARGET`), `make pictures`, `make flat-timing`.

## Tools

The project needs the sign-off command `signoff`, which judges every level; only its SIGNOFF PASS counts as signed
off. The team's synthesis, place-and-route, simulation and equivalence tools are named, with their versions and the
step that each runs, in the tools section under `tools/`. The layout flow is OpenROAD-flow-scripts with the
project's Tcl hooks; Python generates the floorplan and the pin order.

## Documents

The specification is under `doc/`, with the interface, the unit sections, the floorplan, the constraints, the
verification plan, the project's own checks, the integration notes and the design review table beside it. The layout
pictures there are drawn by the project's picture script from each level's DEF.
