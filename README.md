# Kirkjufell-PIFO

Kirkjufell-PIFO is the push-in first-out packet scheduler of one 400G egress
port of a 51.2 Tb/s switch traffic manager. It takes enqueues of a packet
handle, a rank and an eligible time, keeps the lowest ranks exactly sorted in
a front array of flops and the rest in 512 rank-ordered bucket FIFOs in eight
SRAM banks, advertises its two lowest-rank eligible elements to the port's
transmit scheduler and sends each granted handle to the buffer manager. It is
one flat block (`pifo`) on ASAP7 at 893 MHz under the yield-approved cell list,
with ten SRAM macros.

![Routed layout of pifo](runs/layout.png)

Release 1.0 is commit b1f9f6e. One `make signoff` from a clean checkout of it
(run r11) gave **SIGNOFF PASS** in both modes at SS, TT and FF under the locked
limits, the project's own checks passed, and the hand-off views were built and
checked, with the same layout and figures as run r10 on commit 4e3de4a. The
release notes are in `doc/release.rst`. The RTL was frozen at commit 5af9a11
and changed once since, for the refill engine and parity (commit ee6c100),
within the frozen outline of 192.24 x 120.15 um (die_area_um2 = 23,097.6).

## Targets and results

The table gives each target of the specification with the figure measured and
the run that measured it. Runs are described in `runs/`. Unless noted, the
figures come from run r11 on commit b1f9f6e, the release run. Run r10 on
commit 4e3de4a gave the same figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup slack at SS with OCV, func / shift | >= 0 | +64.0 ps / +830 ps | r11 sign-off |
| Hold slack at FF, func / shift | >= 0 | +11.4 ps / +2.5 ps | r11 sign-off |
| Enqueue interval, hot-spot workload | at most 1.5 cycles | 1.0145 | r11, bench run `test=workload` |
| Grant interval, hot-spot workload | at most 1.5 cycles | 1.3375 | r11, bench run `test=workload` |
| Enqueue / grant interval, sparse backlog | at most 1.5 cycles each | 1.4286 / 1.5000 | r11, bench run `test=grants+sparse` |
| Refill rate, one-element buckets in separate words | at least 0.667 a cycle | 0.977 | r11, `make refill-rates` |
| Grant to handle out | at most 3 cycles | 2 cycles | bench run `test=latency` |
| Enqueue to advertisement | at most 6 cycles | 4 cycles | r11, bench run `test=latency` |
| Static drop per rail | at most 3% | 1.66% (11.6 mV) | r11 sign-off |
| Power, TT, workload | (reported) | 67.2 mW, 53.3 mW of it in memories (estimate) | r11 sign-off |
| Cells | about 49,000 | 54,144 placed (FRONT_BANKS = 4, the lowest accepted) | r01, r11 |
| SLVT share | at most 32% | 3.17% | r11, `make cell-audit` |
| Excluded cells | none | none | r11, `make cell-audit` |
| Scan chains | at most 300 flops | 293 to 294 (clk), 18 (tclk) | r11, `make scan-check` |
| Outline | 1.6:1 at 52% | 192.24 x 120.15 um, 51.9% at freeze, 53.9% with the final RTL | r04, r11 |
| Router and DRC markers | 0 | 0 and 0 | r11 sign-off |
| Coverage, lines / branches | at least 90% | 99.8% / 99.0% | r11 sign-off |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | r11 sign-off |

Figures on paths through the memories rest on their typical-only views and are
estimates. The commit of each run is given in its record.

## Status

Closed: the full-size RTL and its self-checking testbench, the constraints by
mode, the flow from synthesis to a routed GDS that repeats byte for byte, the
refill rate with one-element buckets in separate table words, parity checking
with error injection, the hand-off views with their checks, and the whole
sign-off with SIGNOFF PASS from a clean checkout.

Open: release 1.0 misses the required rate of one enqueue and one grant every
1.5 cycles in two traffic patterns, and both stand in `signoff/pending` as the
project's own rows with their figures and causes (specification, section 19).
Appends that each link behind an old tail outside the pipeline are accepted at
one every 2.083 cycles, and a hot bucket inside a sparse backlog gives one
grant every 1.929 cycles (run r12, the RTL of release 1.0 with the bench runs
`+test=appends` and `+test=hot`). The sign-off command does not measure these
two runs for release 1.0, so its SIGNOFF PASS does not cover them. The placed
cell count is above the estimate of 49,000.

Release 1.1, a functional ECO on the routed 1.0 database that closes both rate
misses in its RTL, is built by `make eco` (`eco/README.rst`) but is not
released: its whole sign-off (run r14, `signoff/pifo_eco1.toml`) fails on
-40.3 ps of setup slack at SS on the refill issue path, on three ports without
a buffer, on the clock slew at 36 new flops, and on the record of its figures,
which waits for a passing layout. Each is listed in `signoff/pending`, and 26
checks passed, among them frozen, equivalence, LVS, DRC and the four rate
goals of 1.1. The table below gives its
figures, none of which is a sign-off.

| Target | Specification | Release 1.1, run r14 (commit 4dd8df0) |
|---|---|---|
| Appends enqueue / grant interval | at most 1.5 cycles each | 1.5000 / 1.5000 |
| Hot bucket enqueue / grant interval | at most 1.5 cycles each | 1.0909 / 1.3986 |
| Hot-spot workload enqueue / grant | at most 1.5 cycles each | 1.0306 / 1.3345 |
| Sparse backlog enqueue / grant | at most 1.5 cycles each | 1.2295 / 1.5000 |
| Setup slack at SS, func | >= 0 | -40.3 ps (fail) |
| Port buffers | every port | 3 ports without (fail) |
| Clock slew at TT | at most 60 ps | 65.9 ps at 36 pins (fail) |
| Final netlist against the patched RTL | equivalent | equivalent |
| Scan chains | at most 300 flops | 293 to 300 | The block is one
level, so flat timing across a hierarchy does not apply.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the flow
through global placement with its own stops on unmatched constraints,
unconstrained endpoints and cells off the approved list, the floorplan and scan
check, the equivalence of the placed netlist with the RTL, and the sign-off
command's early check on the placed DEF. It ends with a count of passed and
failed steps.

`make final` builds the routed database, DEF, netlist and GDS from the
committed files. `make signoff` rebuilds everything, runs the whole sign-off,
then the project's own checks (`make checks`: scan shift through every chain,
the four-state reset simulation on the RTL and three netlists, the cell-list
audit, the layout measurement and the refill-rate bench) and builds the
hand-off views (`make handoff`: GDS, netlists, LEF abstract, Liberty per
corner, SPEF, SDC and pin order, checked against each other). `make pictures`
draws the routed layout, the global-route congestion and the clock tree.
`make signoff` then runs `make eco-signoff`, the same for release 1.1 on its
own sign-off configuration, which fails until release 1.1 closes (run r14).
Results go to `build/`, which is not committed.

## Required tools

- `signoff`, the sign-off command. Only its SIGNOFF PASS is a sign-off.
- The synthesis, place-and-route, simulation and equivalence tools named in
  `tools/README.rst`, with their versions and the step each one runs.
- OpenROAD and KLayout for pictures and the GDS merge, OpenSTA for the checks
  of the timing models, Verilator for the sign-off testbench, Python 3 and
  GNU make.
- The ASAP7 kit of the installed flow scripts (`$FLOW_HOME/platforms/asap7`).

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file, and the memory models |
| `tb/` | top-level testbench and reference model |
| `tests/` | scan shift and reset checks, refill-rate bench, timing harness of the views |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO, finishing, hand-off and picture scripts |
| `scripts/` | cell-list cut, floorplan check, cell audit, layout measurement, view checks, CI steps |
| `tools/` | everything that names a tool |
| `signoff/` | sign-off configurations of 1.0 and 1.1, locked limits and pending list |
| `eco/` | the functional ECO of release 1.1: its patch, make include and design description |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `runs/` | run table and records |
