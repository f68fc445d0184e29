# Full-Device Place and Route

## 1. Flow test with empty engines

Before any engine fitted, the rest of the design was placed and routed to find the problems of the full device early. The netlist was the RTL of commit 988306e outside the engines, with each of the four transport_engine instances replaced by a stub that ties its outputs to zero, synthesized by yosys 0.69 (`synth_ecp5 -nowidelut`). nextpnr-ecp5 0.11.1 ran with the LPF, `--placer static`, seed 1, router1, and without the copy regions (the stubs have no copies). This run is a flow test and not a result of the design.

```
Info:           TRELLIS_COMB:   47619/  83640    56%
Info:             TRELLIS_FF:   29224/  83640    34%
Info:                 DP16KD:      76/    208    36%
Info:           TRELLIS_RAMW:     819/  10455     7%
Info: SA placement time 365.99s
Info: Router1 time 2914.26s
```

The whole run took 59 minutes, 49 of them in the router. The following table gives the routed clocks.

| Clock              | Achieved MHz | Target MHz | Worst path |
|--------------------|-------------:|-----------:|------------|
| core_clk           | 66.1         | 90         | configuration copy, shared voter and next-state logic, back to a copy (15.1 ns, 11 LUT levels across the device) |
| eth_tx_clk         | 108.7        | 125        | transmit FIFO descriptor LUT RAM, descriptor decoder, read pointer load (9.2 ns) |
| fe_clk             | 92.0         | 100        | symbol register through the frame parser state machine to a counter enable (10.9 ns) |
| rgmii_rxc[0]       | 80.3         | 125        | receive frame checks, FIFO commit, triplicated write pointer adder (12.5 ns) |
| rgmii_rxc[1..3]    | 102.9 to 106.0 | 125      | the same path |
| sdram_clk          | 111.4        | 100        | met |
| reg_clk            | 142.6        | 50         | met |

`flow/check_crossings.py` found 38 clock crossings in the report, the longest 4.9 ns (rgmii_rxc[0] to eth_tx_clk, limit 8.0 ns), each below the destination period. The log carries no hold analysis, so hold is reported as not analysed (`flow/timing_summary.py`), and it stays unchecked.

## 2. Copy regions and the placer

A test netlist of twelve small counter copies named like the engine copies was placed with the pre-place region script. Both the static and the heap placer of nextpnr-ecp5 0.11.1 put one carry-chain feed-in LUT of copy_b in column 54, one column left of its stripe (55 to 68), and `flow/check_regions.py` failed on it. With the placer's regions one column inside the checked stripe on the left (`flow/tmr_regions.py`, `placement_bounds`), the static placer put every cell inside its stripe and the check passed.

## 3. Full design with the micro-sequenced engine

The netlist of commit ebaf619 (82,517 TRELLIS_COMB, 98.7%; runs/synthesis-pack.md) was placed with the copy regions of commit 2d9caa1 (stripes of 18 columns) by nextpnr-ecp5 0.11.1. The following table gives the attempts.

| Run                        | Placer options                        | Regions | Result |
|----------------------------|---------------------------------------|---------|--------|
| seeds 1 to 4, side by side | `--placer static`                     | yes     | overlap stayed between 23% and 25% for about 2,300 iterations (seeds 2 to 4 stopped by hand after about 25 minutes) |
| seed 1                     | `--placer static`                     | yes     | after about 50 minutes and 5,241 iterations the overlap was 20% and strict legalisation of 84,358 cells had begun, when the run was stopped by hand by mistake; a new run of the same seed was started |
| heap, seed 1               | `--placer heap`                       | yes     | `ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.` after about 11 minutes |
| heap, seed 1               | `--placer heap --placer-heap-beta 0.98` | yes   | the same error |
| heap, seed 1               | `--placer heap --placer-heap-beta 0.995` | yes  | the same error |
| heap, seed 1               | `--placer heap`                       | no      | the same error, so the copy regions are not the limit |

The design is at the placer's utilisation limit. What fills it is the engine (about 6,700 LUT sites per port in nextpnr, 27,000 in all) and everything else at about twice its estimate; the distributed RAMs take 7,584 sites (1,264 of them, six sites each) and the carry cells that nextpnr adds at chain ends another 3,296. No routed figure with the engines exists.

## 4. Full design at 95% of the LUT sites

Commit 411fa7d builds the adders and comparators of up to 14 bits from LUTs, which took the pack from 82,517 to 79,463 TRELLIS_COMB sites (runs/synthesis-pack.md). The netlist of commit 3dafb38, the same design with the hold check added to the flow, was placed and routed by `flow/pnr.sh` (nextpnr-ecp5 0.11.1, `--placer static`, the copy stripes of `flow/tmr_regions.py`) on clean exports, several runs side by side. The following table gives the runs.

| Run           | Router and options                      | Placement                                   | Routing |
|---------------|-----------------------------------------|---------------------------------------------|---------|
| seed 1        | router1                                 | legal, SA refinement 1,730 s                | 328,376 of 349,834 arcs still unrouted after 77,000 iterations, falling by a few hundred per thousand; stopped |
| seeds 2 and 3 | router1                                 | legal                                       | stopped before routing to free the machine |
| seed 4        | router1                                 | overlap still 25.8% after 2,061 iterations  | stopped |
| seed 1        | router2                                 | legal, SA refinement 1,689 s                | overused wires 138,047, 104,051, 87,667, 82,304, 83,716 in iterations 1 to 5, about 10 minutes each; stopped |
| seed 2        | router2                                 | legal                                       | overused wires 137,777 to 84,427 in iterations 1 to 4; stopped |
| seed 3        | router2, `--threads 10 --parallel-refine` | legal, SA refinement 1,179 s              | overused wires 136,966, 102,175, 87,289 in iterations 1 to 3 |
| seed 1        | heap placer, `--threads 8`              | `ERROR: Unable to find legal placement for all cells` | - |

The static placer now legalises the design with every engine copy inside its stripe, which it did not at 98.7%. After placement nextpnr estimated the following clocks for seed 1:

```
Info: Max frequency for clock                  '$glbnet$sdram_clk': 93.07 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock                 '$glbnet$eth_tx_clk': 90.66 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                   '$glbnet$core_clk': 27.23 MHz (FAIL at 90.00 MHz)
Info: Max frequency for clock                     '$glbnet$fe_clk': 89.36 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc[2]$TRELLIS_IO_IN': 65.84 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                    '$glbnet$reg_clk': 100.19 MHz (PASS at 50.00 MHz)
```

The placement also breaks the copy stripes. The placement of seed 1, written after placement and checked by `flow/check_regions.py`, has 1,862 of the 27,192 engine-copy cells outside their stripe, all of them LUT cells, 546 one column out and 30 more than 20 columns out, most of them of copy a (the report also counts the two stripe gaps). The static placer keeps the region constraints in global placement and loses them in strict legalisation at this density, while the heap placer, which keeps them, finds no legal placement. A picture of that placement was kept until Section 7's replaced it.

```
engine0_copy_a       2088 cells inside
copies a and b only -31 columns apart
RESULT FAIL: 1864 cells outside their stripe
```

Neither router resolves the congestion. Router1 leaves over 90% of the arcs unrouted for hours, and router2 stops gaining after its fourth iteration with about 83,000 wires still overused, so no routed netlist, bitstream, routed timing, crossing check or hold check of the full design exists.

Two diagnostic runs of seed 1 with router2 and its congestion maps (`--router2-heatmap`) looked for the cause, one with and one without the copy regions. They are not results of the design, which must keep its copies apart. The following table gives the congestion per tile in the first router2 iteration, over the columns 28 to 89 of the stripes and over the rest of the device.

| Run             | Overused wires, iterations 1 to 5               | Congestion per tile, stripe columns | Congestion per tile, elsewhere |
|-----------------|-------------------------------------------------|------------------------------------:|-------------------------------:|
| with regions    | 138,047, 104,051, 87,667, 82,304, 83,716        | 29.2                                | 20.4 to 21.2                   |
| without regions | 128,278, 87,731, 67,092, 56,229, 51,776, then 50,489 at iteration 6 and 72,397 at iteration 12 | 24.0 | 19.9 to 23.9           |

The stripes hold the twelve copies and the voting between them, and with the regions they carry 40% more congestion than the rest of the device. Without the regions the overuse fell further, to about 50,000 wires, but it also stopped falling after the sixth iteration and rose again, so the regions add to the congestion but the density of the whole device is what stops the router. The heap placer without the regions, unlike with them, legalised the design in each of its first ten iterations (legal wirelength 2.88 M) before it was stopped, so its failure is due to the regions. The most congested single nets are the high-fanout resets on general routing (`core_rst`, `core_rst_tmr[0..2]`, `link_rst`, the MAC configuration reset), each with several hundred overused wires.

Three ways forward follow from this. The LUT count must come down further, towards 85 to 90% of the sites, so that the placer keeps the stripes and the router has room. The heap placer with the regions also failed with a density target of 0.9. The resets of high fanout can move to spare global networks (13 of 56 DCCAs are in use). The stripes can be shaped so that the voted state crosses a shorter distance. The hold check (`flow/check_hold.py`) was therefore run only on the small designs of its test and on the frame FIFO alone, which met hold with 453 ps of slack at the worst of 1,981 clocked inputs.

## 5. Full design at 88% of the LUT sites

The netlist of commit f5cb3f1 (73,830 TRELLIS_COMB, 88.3%) was placed with the flow of commits e6d83d3 to 8b71f18, which changed three things. Four clocks that reach only clock pins (reg_clk, the watchdog clock, eth_tx_clk90 and the SDRAM capture clock) get their own DCCA in `readout_top`, because nextpnr routes the clocks it buffers itself first and only global networks 0 to 7 reach block-RAM clock pins. The earlier logs showed core_clk, eth_tx_clk, fe_clk and sdram_clk left on general routing. With the change all twelve clocks are on global networks (0 to 7 for the eight that drive block RAM, 8 to 11 for the rest), which `flow/check_globals.py` checks in every run. The stripes became six columns wide and run the full height, with the copies of two ports interleaved (Specification, Section 10). And the pre-route script `flow/preroute.py` moves copy LUTs that the static placer left outside their stripe back in, to a free site or by a swap with a plain LUT, before `flow/check_regions.py` checks the placement.

| Run                 | Placer and options                        | Placement                                              | Routing (router2) |
|---------------------|-------------------------------------------|--------------------------------------------------------|-------------------|
| seeds 1 to 3        | static                                    | legal after about 15 minutes of global placement and 25 of refinement, 1,353 to 1,602 copy LUTs outside their stripe, all moved back by the pre-route script (seed 2: 1,436, seed 3: 1,353), region check passed | overused wires about 136,000, 105,000 and 89,000 in the first three iterations, then 75,000 to 85,000 up to iteration 7, 2 to 5 minutes each; stopped |
| seed 1              | static, `--no-tmdriv`                     | block-RAM overlap stayed at 20.4% for 11,600 iterations; stopped | - |
| seed 1              | heap                                      | stopped at the carry cell `$nextpnr_CCU2C_170` that nextpnr had added to a copy's chain without a region; the pre-place script now gives such cells the region of their chain | - |

After placement of seed 2 nextpnr estimated core_clk at 27.7 MHz (one-cycle engine steps), eth_tx_clk 74.1, fe_clk 86.7, sdram_clk 118.0 (met), the RGMII receive clocks 77.5 to 107.5 and reg_clk 104.7 MHz (met). In the placement of seed 3, 7,517 of the 10,455 logic tiles had all eight LUTs in use, so the static placer fills most tiles to the brim and leaves the router no slack inside them. The machine that ran these placements was replaced before the heap placer had run with the carry-cell fix, so their logs are lost and only these figures remain.

## 6. Full design at 92.8% with the two-cycle engine

The netlist of commit 2cf009d (77,584 TRELLIS_COMB, 92.8%; runs/synthesis-pack.md) was placed by `flow/pnr.sh` with router2 (`--router router2 --threads 3`), several runs side by side. Besides the committed stripes, in which the copies of ports 0 and 1 and of ports 2 and 3 interleave, a plan with the three copies of each port side by side and four columns between them was tried (port 0 in columns 4 to 29, port 1 in 34 to 59, port 2 in 67 to 92, port 3 in 97 to 122), because in the interleaved plan each gap is crossed by the voting of two ports. The following table gives the runs.

| Run                              | Placer, stripes                     | Placement                                                                  | Routing (router2), overused wires |
|----------------------------------|-------------------------------------|----------------------------------------------------------------------------|-----------------------------------|
| seed 1                           | static, interleaved                 | COMB overlap near 26% for about 70 minutes, then strict legalisation, stopped unfinished after 2 hours 10 minutes of it | - |
| seeds 1 and 2                    | static, side by side                | strict legalisation from about 36 and 53 minutes, stopped unfinished after 3 hours 47 minutes (seed 1) and 2 hours 26 minutes (seed 2) of it | - |
| seed 1, each plan                | heap                                | `ERROR: Unable to find legal placement for all cells` after 9 to 23 minutes | - |
| seed 1, diagnostic               | static, no stripes                  | legal, SA refinement 763 s                                                 | 137,402, 96,326, 77,772, 70,952, 70,387, 73,212, 77,108 in iterations 1 to 7; stopped |

After placement without stripes nextpnr estimated core_clk at 37.6 MHz, eth_tx_clk 70.9, fe_clk 66.0, sdram_clk 109.7 (met), the RGMII receive clocks 69.2 to 99.6 and reg_clk 49.9 MHz. The run without stripes is a diagnostic only, because the design must keep its copies apart, but it shows that the stripes are not what stops the router.

To find the density at which router2 converges, two diagnostic netlists were built from the same RTL with the engines of some ports replaced by outputs tied to zero, which synthesis then also trims behind them. They are not results of the design. The following table gives them, each placed by the static placer with the committed stripes of the remaining engines, seed 1.

| Netlist              | TRELLIS_COMB   | Placement                                             | Router2, overused wires by iteration |
|----------------------|----------------|-------------------------------------------------------|--------------------------------------|
| engines of ports 0 to 2 | 68,538 (81%) | legal, 1,072 copy LUTs moved back into their stripes   | 119,473, 80,437, 60,709, 51,471, 48,451, 48,127, 49,752, 52,455 in iterations 1 to 8; stopped |
| engines of ports 0 and 1 | 59,634 (71%) | legal, SA refinement 485 s, 479 copy LUTs moved back, region check passed | 96,807, 61,478, 42,285, 33,437, 29,634, 28,457, 28,951, 30,477, 31,675, 33,598, 36,260 in iterations 1 to 11; stopped |

The same 71% netlist was also routed with router1 after a static placement of its own: of 278,984 arcs, 187,662 were still unrouted after 298,000 iterations and 80 minutes, and each thousand iterations took longer, so it was stopped. The heap placer legalised the 71% netlist with the stripes, unlike the full design, but its SA refinement then printed no progress for over an hour after its tenth iteration and was stopped, so that placement was never routed.

Even at 71% router2 turned after its sixth iteration and diverged, while the flow test of Section 1 with empty engines (56%) routed. The density alone therefore does not explain the failure. `flow/congestion_estimate.py` spreads every net's length over its bounding box (as in RUDY) on the 71% placement and sums it by net group:

```
group            nets     demand   share
mac             20005     142307   25.3%
engine copy     17100      93991   16.7%
configuration    7008      76191   13.6%
front end       19340      72559   12.9%
datapath         8534      70992   12.6%
sdram            7643      35430    6.3%
reset            1030      34494    6.1%
engine shared    1642      23006    4.1%
```

The longest nets are the core reset of the register block (3,791 pins, 211 tiles of bounding box) and its three copy resets, then about a hundred nets of the register block's shared next-state logic with 42 to 62 pins each, 130 to 155 tiles long, which reach the configuration copies spread over the whole device. The largest groups by total length are the datapath's send entry (16,090 tiles over 268 nets), the configuration crossings into each MAC's transmit and receive clocks (`tx_config_sync`, `tx_config_data`, `rx_config_data`, `arp_*`, about 38,000 tiles together) and the configuration words `cfg_local_mac` and `cfg_local_ip`. The hottest 10-by-10 blocks, around columns 10 to 29 and rows 20 to 49, take a third of their demand from the MAC and a third from configuration nets, and a fifth from engine copies. What stops the router is therefore wide configuration and data buses that cross the device, on top of the density: the configuration is held once in the register block and fanned out to every port, and every MAC copies its configuration across two clock domains. Local copies of the configuration at each port, narrower crossings, and a placement that keeps each port's datapath, MAC and engine together are the changes that follow from this. None of them was tried.

## 7. Copies packed before placement

The netlist of commit b5a679d (77,870 TRELLIS_COMB, 93.1%, the RTL of cee09ee) was placed by `flow/pnr.sh` with nextpnr-ecp5 0.11.1 and the static placer. With the copy stripes constrained as regions only, the global placement of seed 1 kept its LUT overlap between 23.9% and 25.7% for 2,800 iterations and never reached the 10% at which the placer starts strict legalisation. The strict legaliser can rip up only cells that belong to no cluster, and most cells of the design are LUT-FF pairs, so a stripe that fills with pairs of other logic keeps out the copy cells that must go there. Two changes follow, in commits 4e646bb and aa6da29.

The pre-place script now packs each copy into its region and fixes it there with BEL attributes (`flow/place_copies.py`, Specification, Section 10), and the placer places the rest around the copies. Routing runs in a second nextpnr run on the placed netlist (`--no-pack --no-place`), with router2 and without timing weights (`flow/route_settings.py`). Router2 multiplies the present congestion cost of an arc by one minus the square of its criticality, so arcs near criticality one ignore the congestion they cause, and with the core clock far from closure most core arcs are there. `flow/route_clocks.py` gives the buffered clock nets their frequencies again, which the placed netlist does not carry.

The following table gives the runs. Seeds 2 and 4 ran the committed flow of 4e646bb and aa6da29, and the three rows of seed 1 ran copies of the flow with the plan or the packing changed as stated, which were not committed. The wire length is the half-perimeter of every net of up to 500 pins in tiles, taken from the placed netlist, and the share of the copies' own nets in it.

| Run    | Copy plan and packing                                   | Wire length | Copy nets       | core_clk after placement | Router2 overused wires by iteration |
|--------|---------------------------------------------------------|------------:|----------------:|-------------------------:|-------------------------------------|
| seed 2 | stripes of Section 6, breadth-first order               | 1,605,825   | 578,364 (36.0%) | 22.8 MHz | 213,117, then iteration 2 unfinished after 80 minutes; stopped |
| seed 1 | the same stripes, every fourth row left free            | 1,645,362   | 673,932 (41.0%) | 22.3 MHz | 219,011; stopped |
| seed 1 | stripes side by side (Section 6), every fourth row free | 1,530,816   | 673,906 (44.0%) | 22.8 MHz | 212,886; stopped |
| seed 1 | regions of 13 by 37 tiles, breadth-first order          | 1,190,461   | 359,944 (30.2%) | 23.9 MHz | 184,288; stopped |
| seed 4 | regions of 13 by 37 tiles, force-directed order         | 1,013,850   | 190,501 (18.8%) | 29.3 MHz | 160,997, 130,584, 123,389 |
| diagnostic | no regions, copies placed freely                    | 851,029     | 126,533 (14.9%) | 38.0 MHz | 141,113, 93,575, 72,973, 66,288, 66,204, 68,273; stopped |

Every run with copy regions legalised, in 19 to 25 minutes including pack and refinement, with all 36,996 copy cells inside their regions (`flow/check_regions.py`). The first legal placement of the full design with its copies apart is seed 2. The diagnostic run without regions is not a result of the design, which must keep its copies apart, and it shows that router2 without timing weights also stops gaining near 66,000 overused wires at this density, as the timing-driven router did in Section 6.

Router2's congestion report of seed 2 in its first iteration (`--router2-heatmap`) located the overuse. By wire type, 37,480 of the 96,000 vertical six-tile wires (V06) were overused, 48,044 of the 192,000 V02 wires, 27,856 H06 wires and 56,225 wires inside the tiles. By net, the copies' own nets caused 41.0% of it, the engines' shared logic 18.6% and the configuration block 6.6%. The congestion map was hottest in the copy band, in columns 16 to 51 and 74 to 109 and rows 20 to 60. A copy packed into a stripe five columns wide spread its nets over 58 rows, which the wire-length column shows, so the plan moved to regions of 13 columns, and the breadth-first packing order, which scatters the neighbours of a cell over many rows, gave way to a force-directed layout.

The routing runs of the table had a fault of their own. The routing run reads the placed netlist back, and nextpnr then hands out the global networks in the reverse name order of the clock buffers, where the placement run had served its own buffers first. The four buffers that the RTL places for clocks that reach clock pins only took networks 0 to 3, and core_clk, eth_tx_clk, fe_clk and rgmii_rxc[0], which also drive block RAM clocks and need one of networks 0 to 7, were left on general routing (`flow/check_globals.py`: 8 of 12 clocks). Commit c6ff438 renames those four buffers in `flow/route_settings.py` so that they are served last, after which all twelve clocks were on networks 0 to 11. The routing of the placements of seeds 5 and 6 was then run again by hand with the commands of `flow/pnr.sh`, once with router2's alternative weights (`router2/alt-weights`). The following table gives the runs.

| Placement                     | Router2 weights | Overused wires by iteration |
|-------------------------------|-----------------|-----------------------------|
| seed 5                        | default         | 159,333, 127,952, 118,377, 121,439, 128,682, 137,537; stopped |
| seed 6                        | default         | 160,255, 128,738, 120,328, 124,441, 132,392, 141,851; stopped |
| seed 5                        | alternative     | 113,311, 115,688, 115,796, 115,648, 116,545, 117,490, 118,413, 119,332, 120,791, 121,951 |
| seed 8, `flow/pnr.sh` of c6ff438 | default      | 160,562, 128,947, 120,780, 124,473, 133,469, 142,870, 155,357 |
| seed 9, `flow/pnr.sh` of c6ff438 | default      | 159,877, 128,211, 119,543, 122,648, 130,315, 138,232, 149,943 |

The clocks on general routing had not changed the overuse much, because most of it is on data nets. With the default weights the overuse turns upwards after the third iteration on every seed, as in Section 6, and with the alternative weights it stays near 116,000 and creeps up. No run routed the design, so no routed timing, hold, crossing or bitstream figure exists.

To find the density at which the new flow routes, a diagnostic netlist was built from the same RTL with the engines of ports 2 and 3 tied off (59,968 TRELLIS_COMB, 71.7%), as in Section 6, and placed and routed by the flow of c6ff438, with the region count of the pre-place script and the region check set to six (seed 1). It placed legally, with the copies' own nets at 93,921 of 649,272 tiles of wire length (14.5%). Router2 without timing weights went through 103,478, 67,165, 51,100, 45,336, 44,251 and 45,496 overused wires in iterations 1 to 6, so it stops gaining near 44,000 also at 71.7%, close to where the timing-driven router stopped at 71% in Section 6 (28,457). Density alone therefore does not explain the failure, which agrees with the congestion estimate of Section 6. Router2's congestion report of this run in its second iteration (66,978 overused wires) puts 24,938 of them on wires inside the tiles, which feed the LUT and flip-flop inputs, 11,468 on H06 and 11,017 on V02 wires, and by net 25.0% on the copies' own nets, 18.0% on the engines' shared logic, 15.2% on the MACs and 11.7% on the configuration block. The copies are packed eight LUTs to a tile, with unrelated LUTs side by side, and the tile inputs are the first resource to run out.

Two checks of the flow were seen to fail on real runs. On a run of seed 7 with the routing limit of c6ff438 but the route settings of aa6da29, `flow/check_globals.py` stopped the run with `RESULT FAIL: 8 of 12 clocks on primary clocks`. Seed 7 run again on c6ff438 with a routing limit of 300 seconds stopped with `pnr seed 7: routing not finished within 300s`.

The placement picture of seed 4 was replaced by the one in Section 8.


## 8. Narrower regions, annealed packing and fewer LUTs

Router2's congestion maps of Section 7 put most of the overuse in the bands of the engine copies, and the wire length of the placed netlist shows why. On seed 8 of Section 7 (regions of 13 by 37 tiles) the half-perimeter of the copies' own nets was 190,501 tiles, the voting from copy to copy 123,351 and the nets between copies and other logic 101,850, against 126,533, 10,779 and 38,240 when the placer was free to place the copies. Three changes were tried on the netlist of b5a679d, each on two or three seeds, and then on a netlist with fewer LUTs.

Router2's settings were tried first, on the placement of seed 8 of Section 7, without gain. The following table gives the runs.

| Router2 settings                                   | Overused wires by iteration |
|----------------------------------------------------|-----------------------------|
| default (Section 7)                                | 160,562, 128,947, 120,780, 124,473, 133,469 |
| `bbMargin` 10, `estimateWeight` 1.0                | 161,284, 127,117, 119,645, 122,291, 130,520; stopped |
| `bbMargin` 25                                      | 165,824, 129,357, 117,505, 120,683; stopped |
| `histCongWeight` 3.0, `currCongWeightMult` 1.5     | 160,490, 144,373, 140,279, 144,855; stopped |

A wider search box or a weaker pull towards the target does not find free wires that the default search misses, so the overuse is a shortage of wires where the copies are.

The region shape came next, in copies of the flow of c6ff438 with only the region table changed. Regions of 5 by 82 tiles (columns 4 to 8, 13 to 17 and 22 to 26 for port 0, the other ports alike, rows 8 to 89) shorten the voting, but they spread each copy over about 60 rows, and the placer's own wire length figure rose from 1.02 M to 1.10 M (seed 4). Router2 began at 176,013 to 178,258 overused wires and stood at 147,116 to 149,716 after the second iteration (seeds 4, 8 and 9), worse than the 13-column regions, as the six-column stripes of Section 7 had been. Regions of 9 by 41 tiles, the plan that commit 9c090f1 adopted (Specification, Section 10), placed with 957,940 tiles of wire length (seed 4), of which the voting took 98,628 and the nets to other logic 85,002. Router2 went through 158,316, 119,525, 105,100, 104,271 and 109,891 overused wires (seed 4) and 158,382, 118,893, 104,712, 103,939 and 110,671 (seed 8), and rose from the fifth iteration on.

The packing came last. The force-directed order left the copies' own nets at 1.5 times the placer's length, so `flow/place_copies.py` now gives each item a tile in that order and then anneals swaps of single items of equal size between tiles, about 900,000 moves per copy. A net that leaves the copy counts as reaching the middle of the port's centre region. The following table gives the placed wire length by net group, in tiles, for the 9-column regions on the netlist of b5a679d.

| Run                            | Total   | Copies' own nets | Copy to copy | Copy to other logic | Router2 lowest overuse |
|--------------------------------|--------:|-----------------:|-------------:|--------------------:|-----------------------:|
| seed 4, force-directed order   | 957,940 | 189,648          | 98,628       | 85,002              | 104,271 (iteration 4)  |
| seed 10, annealed              | 901,014 | 129,196          | 95,138       | 82,721              | 84,045 (iteration 4)   |
| seed 12, annealed, pull to the centre region | 892,188 | 132,679 | 85,416   | 81,343              | 84,825 (iteration 4)   |

Seeds 10, 11 and 12 went through 152,437, 107,309, 88,951 and 84,045 overused wires in four iterations (seed 10) and rose from the fifth. The annealing took 20 to 70 seconds per copy inside the pre-place script.

The RTL of commit 9c090f1 also carries smaller units (runs/area-reduction.md, Section 5) and packs into 74,657 TRELLIS_COMB sites (89.3%) instead of 77,870. The following table gives the routing runs of its placements by `flow/pnr.sh` of 9c090f1.

| Seed | Placed wire length | Overused wires by iteration |
|------|-------------------:|-----------------------------|
| 20   | 884,077            | 148,585, 101,884, 83,230, 77,913, 78,716 |
| 21   | 868,720            | 147,154, 101,165, 82,335, 77,025, 77,219, 81,433 |

Router2 again turned after its fourth iteration, near 77,000 overused wires. Its congestion report of seed 21 in that iteration (76,774 wires) puts 80% of the overuse in the column blocks of the engine copies (columns 2 to 38 and 87 to 123) and 20% in the 48 columns between them. By net, 26.5% falls on the copies' own nets, 24.1% on the engines' shared nets (the voted state crossing between the copies alone 8.5%, then the held table word, the output voters and the write path to the block RAMs), 13.8% on the MACs and 9.1% on the configuration block. By wire type the wires inside the tiles lead (18,306 with more than one net), then V02 (16,648), H06 (12,410) and H02 (10,512). The copies are packed eight LUTs to a tile, so their bands are full while the device as a whole is at 89%. No run routed the design, so no routed timing, hold, crossing or bitstream figure exists.

Two packings with room in the copy bands were tried on the same netlist, in uncommitted copies of the flow of 9c090f1 with bands of 44 and 45 rows (rows 3 to 46 and 48 to 92). With at most seven LUTs of a copy per tile (seed 20), the placer filled the free sites with other logic, the placed wire length rose from 884,077 to 949,903 tiles (the other logic's own nets from 592,070 to 645,156), and router2 went through 153,429, 108,963 and 92,615 overused wires, worse than eight to a tile. With the other logic also kept out of the copy regions by a region of its own (seed 20), the static placer's strict legalisation of 63,026 cells ran for over 50 minutes without finishing and was stopped, as its legaliser did with region constraints at this density in Section 6.

The heap placer was also tried on the committed flow of 48085d6, with its default density and with `--placer-heap-beta 0.92` (seeds 30 and 31), because it spreads cells to a density limit where the static placer fills tiles to the brim. With the copies fixed it placed 35,878 cells from their constraints and finished its initial analytic placement (396,744 tiles of estimated wire length), then printed nothing for 30 minutes in its main loop on either seed, and both runs were stopped.

The placement picture of seed 21 was replaced by the one in Section 9.


## 9. Router2 past its turn, and the wires of the device

On the machine of this run router2 takes about a minute per iteration on the full design, so the placements of seeds 20 and 21 of the netlist of 9c090f1 (the netlist of 697bef4 is the same, 74,657 TRELLIS_COMB) were routed by `flow/pnr.sh` of 697bef4 for eleven iterations instead of five or six. The following table gives the overuse.

| Seed | Overused wires by iteration | Wires in use, iterations 1 and 11 |
|------|-----------------------------|-----------------------------------|
| 20   | 148,585, 101,884, 83,230, 77,913, 78,716, 83,964, 90,911, 100,013, then 118,894 and 129,248 at iterations 10 and 11 | 1,516,352 and 1,791,264 |
| 21   | 147,154, 101,165, 82,335, 77,025, 77,219, 81,433, then 114,225 and 122,662 at iterations 10 and 11 | 1,513,249 and 1,781,704 |

After the fourth iteration every iteration adds about 20,000 wires and ends with more overuse, so the router diverges and more time does not help. Router2's wire-type report of seed 20 at iteration 4 (`--router2-heatmap`) shows why. The following table gives the share of each type of general wire in use over the whole device.

| Wire type | Wires   | In use | Overused |
|-----------|--------:|-------:|---------:|
| V02       | 192,000 | 77.4%  | 16,815   |
| H02       | 191,008 | 78.1%  | 10,643   |
| H06       | 95,504  | 71.9%  | 12,697   |
| V06       | 96,000  | 65.6%  | 3,611    |
| V01       | 47,500  | 73.4%  | 4,164    |
| H01       | 68,604  | 56.0%  | 7,135    |
| H00       | 47,000  | 66.5%  | 2,813    |
| V00       | 47,000  | 63.4%  | 1,170    |
| pins and tile-internal wires | 1,349,704 | 36.0% | 18,006 |

Three quarters of the two-tile wires of the whole device are in use, so the design asks for more wire than the device has wherever it is dense, and not only in a few hot spots. The overuse at a tile also grows with the number of nets that enter the tile from outside (placement of seed 20, congestion at iteration 4, 10,455 logic tiles). The following table gives the mean overuse per tile by that number.

| Nets entering the tile | Tiles | Mean overuse |
|-----------------------:|------:|-------------:|
| 0 to 7                 | 557   | 5.8          |
| 8 to 15                | 2,589 | 7.9          |
| 16 to 23               | 4,883 | 14.2         |
| 24 to 31               | 2,261 | 22.8         |
| 32 to 39               | 160   | 34.1         |

The copy tiles, eight LUTs each, take 22.5 such nets on average against 17.0 for the other tiles. By column, the centre region of each port is the hottest (columns 18 to 23 and 102 to 107 carry 9.8% and 8.8% of the overuse, against 2.2 to 2.8% for each six columns of the middle of the device), because the voting between its two neighbours crosses it.

Five changes were tried on the same netlist, each in an uncommitted copy of the flow of 697bef4 with the change alone, and the following table gives them. The wire length is the placer's own figure at the end of its refinement.

| Seed | Change                                                   | Wire length | Overused wires by iteration |
|------|----------------------------------------------------------|------------:|-----------------------------|
| 20   | none                                                     | 885,215     | 148,585, 101,884, 83,230, 77,913 |
| 21   | none                                                     | 869,882     | 147,154, 101,165, 82,335, 77,025 |
| 40   | the 24 engine block RAMs of each port fixed under its columns | 848,515 | 147,407, 102,442, 82,821, 77,208, 78,398 |
| 42   | as 40, placement without timing (`--no-tmdriv`)          | 860,006     | 148,095, 102,953, 83,713, 78,331, 80,007 |
| 44   | as 40, eight columns between the copies instead of four  | 907,491     | 150,460, 105,105, 86,833, 81,665 |
| 46   | as 40, the annealing also costs every net above 14 that enters a tile | 872,918 | 145,673, 100,640, 80,001, 73,798 |
| 48   | as 46, above 8 at twice the weight                       | 867,406     | 144,914, 100,153, 81,136, 74,930, 75,183 |

Without the change of seed 40 the placer had put port 0's tracker block RAMs as far as column 107, and the write data of the connection tables was the longest group of nets in the design (23,622 tiles over 288 nets). Fixing them cut the wire length but not the overuse. A placement without timing alone (seed 22, no block RAMs fixed) kept 18.6% of the block RAMs overlapping for over 8,000 iterations of the static placer, as at 88% in Section 5, and was stopped. The tile-input cost of seed 46 cut the nets entering the copy tiles by 10% (5,387 to 4,864 over a copy's tiles) and the lowest overuse by 4%, and a stronger cost (seed 48) cut them by 13% with no further gain. Commit b15cf6b takes the block RAM placement of seed 40 and the tile-input cost of seed 46 into `flow/place_copies.py`.

Two ways of giving the copy tiles slack were also tried. With regions of 10 columns, the copies packed seven LUTs to a tile and the free LUT sites of their 3,799 tiles held by 3,848 blocker cells, which the routing run would have dropped, the static placer's strict legalisation of the other 63,026 cells ran for 32 minutes without finishing and was stopped, as with the exclusion region of Section 8. The other logic would have been about 93% dense.
The heap placer was run once more on the flow of seed 46 (seed 52, `PLACER=heap`). This time it finished, in about 50 minutes, with a legal wire length of 889,954 after refinement, and router2 went through 145,185, 99,750, 81,763 and 76,411 overused wires, no better than the static placer.

The stalling read pipeline of the frame FIFO (runs/area-reduction.md, Section 6) then took 1,467 LUT sites and 328 distributed RAMs out of the design (commit db2bde7, 73,190 TRELLIS_COMB, 87.5%). The netlist of db2bde7 was placed and routed by `flow/pnr.sh` of commit 13055c7, which holds the flow of b15cf6b. The following table gives the runs.

| Seed | Wire length | Overused wires by iteration |
|------|------------:|-----------------------------|
| 60   | 831,186     | 139,367, 93,442, 73,548, 65,689, 64,135, 67,005, 71,484, 77,919 |
| 61   | 826,533     | 138,851, 93,725, 73,489, 65,618, 65,087, 67,677, 72,680, 78,822 |

The lowest overuse fell from about 74,000 to 64,135, more than the 2% of LUT sites suggests. Both runs turned after the fifth iteration and were stopped after the eighth. Router2's wire-type report of seed 60 at iteration 4 still shows 74.5% of the V02 and 76.0% of the H02 wires in use over the device, and by net 26.0% of the overuse falls on the copies' own nets, 23.0% on the engines' shared nets, 14.4% on the MACs and 11.6% on the configuration block. After placement nextpnr estimated core_clk at 26.2 MHz, eth_tx_clk 92.2, sdram_clk 70.1, fe_clk 107.5 (met), the RGMII receive clocks 69.3 to 91.6 and reg_clk 107.0 MHz (met).

No run routed the design, so no routed timing, hold, crossing or bitstream figure exists. The two-tile wires are three quarters used across the device at the router's best iteration, and each placement change of this section moved the lowest overuse by a few percent, while the smaller frame FIFO, 2% of the LUT sites and 328 distributed RAMs, moved it by 13%. What the router needs is less wire: the remaining 770 distributed RAMs (288 in the engine copies, 208 in the link FIFOs' descriptor queues, 152 in the port datapaths), the configuration block's fan-out to the ports, and the voting that crosses each port's centre region are where the demand is, and none of them was changed here.

A run that turns like these would hold its core for the whole routing limit of eight hours, so `flow/route_watch.py`, started beside the routing run by `flow/pnr.sh`, stops it once the overuse has stayed above its lowest value for four iterations and exceeds it by 25%, and the run then fails with `routing diverged`. On the logs of seed 60 and of seed 46 (run on to iteration 19, 168,280 overused wires) it reports `RESULT DIVERGED`, and on a log that falls to zero with a bump on the way it does not (`tests/flow/test_route_watch.py`).
`make pnr` of commit 1174fb6 on seeds 62 and 63 went through 138,390, 93,334, 72,739, 65,360, 64,116, 66,321, 70,732, 76,475 and 83,366 overused wires (seed 62) and 140,056, 94,882, 74,460, 67,445, 66,748, 69,641, 74,830, 81,748 and 88,501 (seed 63), and both ended after the ninth iteration with

    RESULT DIVERGED: lowest overuse 64116 at iteration 5, 83366 at iteration 9
    pnr seed 62: routing diverged

in about half an hour each, placement included.

The placement picture of seed 60 was replaced by the one in Section 10.

## 10. Third area pass

The flow of Section 9 was first run again on a new machine. `make pnr SEED=60` of commit 621eb20 on the netlist of db2bde7 placed with 831,442 tiles of wire length and went through 139,367, 93,442, 73,548, 65,689, 64,135, 67,005, 71,484 and 77,919 overused wires, the figures of Section 9 to the wire, so the flow repeats from its committed files.

Section 9 had shown that the router needs less wire and that LUT sites and distributed RAMs were the only lever that moved the overuse by more than a few percent. Every unit was therefore examined again (runs/area-reduction.md, Section 7). The engine copies lost their write-data register and voter and their 12-bit decoder, the port datapath its second descriptor decoder and the duplicate packet fields, the register block its per-register write selects, the packet builder its select muxes and the MAC its second configuration copy. The stream FIFOs now keep each frame's descriptor as an in-band header word in their block RAM under the data code, so their 326 distributed RAMs and descriptor encoders are gone. The netlists were synthesized by `flow/synth.sh` of the named commits. The following table gives the packed design (`flow/pack.sh`) and the routing runs of `flow/pnr.sh` on each netlist.

| Netlist | TRELLIS_COMB | TRELLIS_FF | DPR16X4 | Seed | Placed wire length | Overused wires by iteration | Lowest |
|---------|-------------:|-----------:|--------:|-----:|-------------------:|-----------------------------|-------:|
| db2bde7 | 73,190 (87.5%) | 43,708 | 770 | 60 | 831,442 | 139,367, 93,442, 73,548, 65,689, 64,135, 67,005, 71,484, 77,919 | 64,135 |
| 9e278df (engine, datapath, register block, front end) | 70,384 (84.2%) | 42,413 | 750 | 60 | 784,690 | 131,044, 84,723, 63,231, 53,362, 50,028, 50,611, 53,182, 57,510, 62,771 | 50,028 |
| 9e278df | | | | 61 | 796,183 | 131,327, 85,138, 63,719, 54,259, 51,896, 52,470, then 71,136 at iteration 10 | 51,896 |
| 003552b (all six units) | 68,051 (81.4%) | 39,213 | 424 | 62 | 723,934 | 120,193, 75,020, 52,317, 41,343, 36,004, 33,928, 33,448, 34,450, 36,593, 39,697, 43,844 | 33,448 |
| 003552b | | | | 63 | 733,334 | 120,890, 75,448, 52,990, 42,039, 36,842, 34,711, 34,626, 35,976, 37,991, 41,081, 44,773 | 34,626 |
| 361458c (review fixes, datapath descriptors in block RAM, MAC records) | 68,513 (81.9%) | 40,977 | 336 | 64 | 742,510 | 122,029, 76,724, 54,087, 42,987, 37,755, 36,292, 36,157, 37,485, 40,429, 44,115, 48,252 | 36,157 |
| 361458c | | | | 65 | 755,848 | 122,800, 77,146, 54,683, 43,592, 38,694, 37,081, 37,203, 38,638, 41,385, 45,100, 49,914 | 37,081 |
| 361458c | | | | 66 | 756,182 | 122,552, 77,021, 54,131, 43,093, 38,268, 36,386, 36,314, 37,697, 40,332, 43,950 | 36,314 |
| 361458c | | | | 67 | 739,606 | 121,829, 76,110, 53,414, 41,948, 37,249, 35,196, 35,621, 37,430, 39,907, 43,604, 48,002 | 35,196 |

Each pass of LUT sites bought more than its share of overuse: 3.3 points of the LUT sites took 22% off the lowest overuse, and the next 2.8 points another 33%, and the router now gains for seven iterations instead of five. It still turns upwards after that, so no run routed the design.

Router2's congestion report of seed 60 on the netlist of 9e278df at its fourth iteration (`--router2-heatmap`, in a separate routing run of the same placement, which repeated the overuse of the flow run to within 0.5%) gives the overuse by net as follows.

| Net group | Share of overuse |
|-----------|-----------------:|
| engine copies' own nets | 29.7% |
| engines' shared logic | 17.7% |
| MACs | 14.0% |
| configuration block | 10.6% |
| link receivers | 6.6% |
| port datapaths | 5.4% |
| SDRAM controllers | 3.9% |
| command and configuration buses to the engine copies | 2.5% |

The single nets with the most overuse are the core resets (`core_rst_tmr[0..2]` and `core_rst`, 845 wires together), `fe_rst` and `eth_tx_rst`, and then the shared next-state nets of the configuration block. Those reach configuration copies that the placer spreads over the upper two thirds of the device: 80% of each copy's flip-flops lie between columns 8 and 105.

The resets were considered for spare global networks. The tile's LSR multiplexers reach global networks 4 to 8, 14 and 15 (Trellis database, tile type PLC2), but nextpnr-ecp5 0.11.1 gives a buffered net that drives any pin other than a clock pin only one of networks 0 to 7, and the eight clock domains that drive block RAMs hold all of those. A reset behind a DCCA would stay on general routing, so none was moved.

The configuration copies were then given the regions of the engine copies, in an uncommitted copy of the flow of 003552b: a flip-flop of configuration copy c that holds a field of port p was packed into the free tiles of engine copy c of port p, the link delays into port 2 and the write crossing and selects into port 3 (seed 62). The copy packing placed every cell, with 272 to 287 of the 304 tiles of a region in use, but the static placer's strict legalisation of the other 55,180 cells then ran for 30 minutes without finishing and was stopped, as with the blockers and the exclusion region of Sections 8 and 9. The lone configuration flip-flops leave half-filled slices in the copy regions that only LUTs without a flip-flop can fill. The configuration copies therefore stay unconstrained.

At the lower overuse two router2 settings were tried once more on the placement of seed 62 of 003552b, each against the cause seen in the logs, where every iteration after the turn adds about 20,000 wires as the present-congestion cost doubles. A slower growth of that cost (`router2/currCongWeightMult` 1.5 instead of 2.0) went through 120,354, 79,983, 56,273, 43,742, 37,514, 34,053, 32,593, 31,971, 32,540 and 34,214 overused wires, 4% below the default at its lowest and turning one iteration later. A stronger history cost (`router2/histCongWeight` 2.0) stopped at 41,922. Neither changes the outcome, and the flow keeps the defaults.

The design review of the in-band headers (DR-31 to DR-35 in doc/design_review.rst) led to a triplicated commit handshake, a parity bit over the frame registers, a first-word flag after a reset and two changes in the SDRAM controller, which took back about 460 LUT sites (commit 361458c), and its lowest overuse is 35,196 to 37,081 wires on seeds 64 to 67, turning at the sixth or seventh iteration. Every seed ended with `routing diverged` from the watch of Section 9, after about 35 minutes, placement included. After placement nextpnr estimated core_clk at 27.0 to 28.3 MHz, eth_tx_clk 100.9 to 118.3, sdram_clk 72.5 to 86.9, fe_clk 68.1 to 99.7, the RGMII receive clocks 72.4 to 122.6 and reg_clk 107.5 to 132.2 MHz (met), over the four seeds.

No run routed the design, so no routed timing, hold, crossing or bitstream figure exists. With 5.6 points of the LUT sites less the lowest overuse fell from 64,135 to about 36,000, and the router now turns later. Carrying on the trend of this section, an estimate and not a measurement, another 8,000 to 10,000 LUT sites, or as much wire in fewer long nets, would be needed before it converges. The engine copies and their shared logic carry half of the overuse, so the next steps are there and in the configuration block: fewer bits voted between the copies, the command and configuration buses to the copies held at the copies, and a region plan for the configuration copies that the placer can legalise, such as regions of their own with whole tiles of flip-flop and LUT pairs.

The placement picture of seed 67 was replaced by the one in Section 11.


## 11. Copies one column apart, and what the regions cost

Section 10 left half of the overuse on the engine copies and their shared logic. Five changes were tried on the netlist of 361458c, each in an uncommitted copy of the flow of 4568f7b with that change alone, and then the one that helped was committed and run on a smaller netlist. The following table gives the runs. The wire length is the placer's own figure at the end of its refinement, and every run ended with `routing diverged`.

| Seed | Change | Wire length | Overused wires by iteration | Lowest |
|-----:|--------|------------:|-----------------------------|-------:|
| 64 to 67 | none (Section 10) | 739,606 to 756,182 | | 35,196 to 37,081 |
| 71 | ABC with an area-oriented script (`&if -a` after a second `&dch`), 67,518 TRELLIS_COMB | 814,065 | 128,325, 85,092, 64,242, 55,936, 53,866, 54,314, 57,217 | 53,866 |
| 72 | every free LUT site of the copy regions taken by an unconnected blocker cell | 761,357 | 123,983, 79,042, 56,899, 46,376, 41,561, 40,363, 40,603 | 40,363 |
| 73, 74 | as 72, at most seven copy LUTs to a tile in regions of rows 2 to 46 and 48 to 92 | 799,348 and 803,774 | 127,534, 81,297, 58,778, 48,040, 43,965, 43,095 (seed 73) | 43,095 and 44,336 |
| 76, 77 | regions one column apart instead of four | 739,635 and 744,345 | 121,045, 75,106, 52,098, 40,986, 36,055, 33,885, 33,246, 33,552 (seed 76) | 33,246 and 32,998 |
| 70 | no regions at all (a diagnostic, not a result of the design) | 659,043 | 110,871, 66,291, 43,787, 33,183, 28,646, 26,582, 25,781, 26,326 | 25,781 |

The area-oriented mapping took 995 LUT sites out of the pack but added 10% of wire length, and the overuse rose by half, so LUT sites are not the measure by themselves and the flow keeps the default ABC script. Keeping other logic out of the copy regions with blocker cells, with the copies packed eight or seven LUTs to a tile, left the placer less room for the logic around the copies and was worse on three seeds. Without regions the placer mixed the three copies of a port in one area of about 32 by 26 tiles, and router2 still turned after its seventh iteration at 25,781 overused wires. The separation of the copies therefore costs about a quarter of the overuse, and the design would not route at this size even without it.

Commit daa376b moves the copies of a port to one column apart (Specification, Section 10), which still keeps them out of each other's logic tiles and configuration frames. The voting then crosses 1 to 20 columns instead of 4 to 26, and the overuse on the state voting nets fell from 7,575 to 5,333 in router2's congestion report at its seventh iteration. The netlist of 6699ac3, in which the MAC's received control records move through a record FIFO (runs/area-reduction.md, Section 8.1; 67,629 TRELLIS_COMB, 80.9%), was then placed and routed by `flow/pnr.sh` of daa376b on four seeds.

| Seed | Wire length | Overused wires by iteration | Lowest |
|-----:|------------:|-----------------------------|-------:|
| 80 | 737,581 | 120,819, 75,544, 52,414, 40,864, 35,215, 32,937, 32,021, 32,399, 33,381, 35,755, 38,742, 43,052 | 32,021 |
| 81 | 748,245 | 121,593, 76,225, 53,358, 42,455, 37,143, 34,775, 34,150, 35,229, 36,741, 39,177, 42,870 | 34,150 |
| 82 | 741,904 | 120,903, 74,729, 52,178, 41,204, 35,706, 33,859, 33,385, 33,732, ... 46,146 at iteration 12 | 33,385 |
| 83 | 731,659 | 120,090, 74,490, 51,069, 39,228, 34,156, 31,458, 30,800, 31,075, 32,672, ... 41,377 at iteration 12 | 30,800 |

The lowest overuse is 30,800 to 34,150 wires against 35,196 to 37,081 in Section 10, and every seed turns after its seventh iteration. Two other region shapes one column apart were tried on the same netlist, each on one seed in an uncommitted copy of the flow: regions of 8 columns and rows 2 to 46 and 48 to 92 (seed 84, wire length 763,922) reached 33,085, and regions of 10 columns and rows 6 to 42 and 52 to 88 (seed 85, 707,605) reached 33,875, both within the spread of the four seeds, so the regions stay 9 columns wide. By net, in router2's report of seed 83 at its seventh iteration, the engine copies' own nets carry 35.6% of the overuse, the engines' shared logic 18.7%, the MACs 10.8%, the configuration block 9.2% and the link receivers 6.6%. After placement nextpnr estimated core_clk at 27.4 to 28.9 MHz, eth_tx_clk 105.6 to 114.6, sdram_clk 79.6 to 90.9, fe_clk 80.4 to 107.1, the RGMII receive clocks 70.5 to 129.1 and reg_clk 134.4 to 153.6 MHz (met), over the four seeds.

The configuration copies were also tried once more in the engine regions (seeds 78 and 79), this time as lone flip-flops only in slices whose two LUTs belong to the engine copy, so that no half-filled slice is left to the placer. The pre-place script bound all 4,549 cells, but the placer moved 917 flip-flops of configuration copy c out of their places, whose BEL attributes it did not keep (seed 78). Each shared next-state LUT drives the same bit of all three copies, and a likely cause, not verified, is that the packer pairs that LUT with the flip-flop of copy c and the placer then moves the pair as one, and with the configuration cells also constrained to the regions its strict legalisation ran for 32 minutes without finishing and was stopped (seed 79). The configuration copies stay unconstrained.

No run routed the design, so no routed timing, hold, crossing or bitstream figure exists. The diagnostic without regions shows that even then about 26,000 wires stay overused, so the design must lose wire in its logic, not only in its floorplan, and the engine copies and their shared logic, which carry more than half of the overuse, remain where that is largest.

The placement picture of seed 83 was replaced by the one in Section 12.


## 12. Placer settings, and the datapath of the fifth area pass

Section 11 left the overuse spread over the whole device. Router2's wire-type report of seed 83 at its seventh iteration (`--router2-heatmap`) puts 74% of the H02 and 71% of the V02 wires in use, and about 60% of the H06 and V06 wires. The following table gives the overused wires by type in that iteration.

| Wire type            | Overused |
|----------------------|---------:|
| V02                  | 7,048    |
| inside the tiles     | 5,668    |
| H06                  | 5,031    |
| H02                  | 4,913    |
| H01                  | 2,713    |
| V06                  | 1,863    |

The 1,000 tiles with the most overuse hold only 33% of it, so there is no hot spot for a floorplan to relieve. Three placer settings were then tried on the netlist of fc55f1a (67,538 TRELLIS_COMB) in uncommitted copies of the flow of de49563, each with that change alone. The following table gives the runs. The wire length is the placer's own figure at the end of its refinement, and every run ended with `routing diverged`.

| Seed | Placer                               | Wire length | Lowest overuse            |
|-----:|--------------------------------------|------------:|---------------------------|
| 80 to 83 | static (Section 11)              | 731,659 to 748,245 | 30,800 to 34,150, iteration 7 |
| 90   | heap, `--placer-heap-beta 0.9`       | 760,805     | 49,417, iteration 5       |
| 91   | heap, `--placer-heap-beta 0.8`       | 768,100     | 48,699, iteration 6       |
| 94   | static, `--no-tmdriv`                | 725,393     | 31,809, iteration 7 (42,038 at iteration 12) |

With the copies bound by the pre-place script the heap placer legalised in about seven minutes (strict legalisation 267 s, 858,845 tiles of legal wire length), but its refined placement left more wire and half again as much overuse as the static placer. A lower density limit spread the other logic without gain. Placement without timing weights gave the shortest wire but the same overuse. Two runs of the heap placer without regions (seeds 92 and 93, a diagnostic) stopped in their first strict legalisation with `Unable to find legal placement for cell ... TRELLIS_FF after 10001 attempts`, and `--placer-heap-cell-placement-timeout 4` did not raise that limit. The flow therefore keeps the static placer with timing weights.

The port datapath of the fifth area pass (runs/area-reduction.md, Section 9.2) then took 457 LUT sites and 792 flip-flops out of the design. The netlist of commit 5c3e173 packs into 66,912 TRELLIS_COMB (80.0%) and 40,001 flip-flops (runs/synthesis-pack.md), and was placed and routed by `flow/pnr.sh` of that commit on four seeds. The following table gives the runs.

| Seed | Wire length | Overused wires by iteration | Lowest |
|-----:|------------:|-----------------------------|-------:|
| 100  | 725,289     | 118,347, 72,658, 50,393, 38,468, 33,511, 31,404, 30,572, 30,658, 31,599, 33,638, 36,428, 39,512 | 30,572 |
| 101  | 724,055     | 118,159, 72,672, 49,843, 38,521, 33,397, 31,137, 30,396, 30,752, 32,037, 33,664, 36,606, 39,660 | 30,396 |
| 102  | 750,526     | 120,146, 75,013, 52,394, 41,532, 36,368, 34,276, 33,729, 34,815, 36,640, 39,308, 43,125 | 33,729 |
| 103  | 729,024     | 118,814, 73,185, 50,428, 38,997, 33,798, 31,279, 30,648, 31,368, 32,789, 34,770, 37,326, 40,750 | 30,648 |

The lowest overuse, 30,396 to 33,729 wires, is within the spread of Section 11, as 0.6% of the LUT sites leads one to expect. After placement nextpnr estimated core_clk at 27.3 to 28.2 MHz, eth_tx_clk 100.2 to 112.6, sdram_clk 68.8 to 79.2, fe_clk 87.8 to 106.4, the RGMII receive clocks 74.0 to 136.0 and reg_clk 130.0 to 158.0 MHz over the four seeds.

The half-perimeter of the placed netlist of seed 100 was also split by unit, from the netlist that nextpnr wrote, in which the copies are flattened. The engines take 309,000 of the 725,000 tiles, the MACs 116,000, the configuration block 95,000 (its copies' state 35,000 and the shared next state 28,000), the port datapaths 65,000 and the link receivers 60,000. Of the engines' share, the copies' own nets take 143,000 and the nets from copy to copy 92,000, with a mean height of 5 rows and width of 17 to 21 columns, which is close to the least that regions one column apart allow, because the three copies are laid out alike. The MACs' own copy of the configuration (`config_sync`) takes 28,600. Until this section `flow/congestion_estimate.py` split every net that enters a module kept in the synthesized netlist, an engine copy among them, at the module's ports, so its engine figures in Section 6 leave out the voting between the copies. It now joins such a net with the parent's net, which a new case of `tests/flow/test_congestion_estimate.py` checks and which fails on the earlier script. On the placement of seed 100 it gives the following shares of the estimated demand: the copies' own nets 18.8%, the engines' shared and voting nets 17.1%, the configuration block 15.3%, the MACs 14.0%, the port datapaths 11.4%, the front end 9.4%, the SDRAM controllers 5.5% and the resets 3.7%.

To find the size at which the flow routes, three diagnostic netlists were built from the RTL of 5c3e173 in an uncommitted copy of the tree, with the engines of one, two or all four ports replaced by a stub that drives the engine's outputs from a 128-bit register folded from its inputs, so that the logic around a stub stays in the netlist. The region count of the pre-place script and the region check followed the number of engines left. These netlists are diagnostics and not results of the design. Each was placed and routed by `flow/pnr.sh` of 5c3e173 on seeds 1 and 2. The following table gives the runs.

| Engines | TRELLIS_COMB   | FF     | DP16KD | Wire length        | Lowest overuse                          |
|--------:|---------------:|-------:|-------:|-------------------:|-----------------------------------------|
| 4       | 66,912 (80.0%) | 40,001 | 200    | 724,055 to 750,526 | 30,396 to 33,729, iteration 7 (seeds 100 to 103) |
| 3       | 60,055 (71.8%) | 38,102 | 170    | 652,277 and 649,574 | 24,195 and 24,015, iteration 7         |
| 2       | 53,265 (63.7%) | 36,203 | 140    | 555,249 and 557,996 | 12,159 (iteration 9) and 13,010 (iteration 8) |
| 0       | 39,594 (47.3%) | 32,405 | 80     | 415,629 and 404,768 | 13,053 (iteration 7) and 9,233 (iteration 8), then rising |

Without any engine, at 47% of the LUT sites, router2 still stops near 9,000 to 13,000 overused wires. The same netlist placed and routed in one nextpnr run with timing weights (seed 1) went through 64,573, 40,639, 27,328, 19,635, 15,847 and 14,295 overused wires in its first six iterations, so the split into a placement run and a routing run is not the cause. Router2's congestion report of seed 2 of that netlist at its sixth iteration (10,025 overused wires) puts 65% of the overuse into 1,000 tiles, in columns 23 to 47 and rows 3 to 24, next to the RGMII banks, where the placer put 1,010 LUTs of the MACs and about 1,300 of the configuration block. The nets with the most overuse there are the configuration block's read fields, the select nets of its shared next state and the MACs' configuration loads. The configuration block and the MACs' copies of the configuration are therefore a hot spot of their own, which smaller engines do not relieve. The overuse does not grow in proportion to the engines. The engines of ports 0 and 1 add little to it, and those of ports 2 and 3, in the lower band, add about 11,000 and 6,000 to 9,000 wires.

The rest of the fifth area pass (runs/area-reduction.md, Section 9) then went into the RTL of commit 7e5ccef. Its netlist packs into 65,797 TRELLIS_COMB (78.7%) and 38,401 flip-flops, and was placed and routed by `flow/pnr.sh` of that commit on four seeds. The following table gives the runs.

| Seed | Wire length | Overused wires by iteration | Lowest |
|-----:|------------:|-----------------------------|-------:|
| 110  | 665,801     | 112,893, 67,829, 45,577, 34,431, 29,270, 26,785, 25,632, 25,901, 26,755, 28,106, 30,191, 32,624 | 25,632 |
| 111  | 656,984     | 112,064, 68,044, 44,917, 33,784, 28,737, 26,244, 25,227, 24,673, 25,340, 26,531, 27,980, 30,042, 32,688 | 24,673 |
| 112  | 658,075     | 112,296, 67,229, 45,037, 33,672, 28,093, 25,488, 24,349, 24,252, 24,789, 25,960, 27,346, 29,672, 32,284 | 24,252 |
| 113  | 673,572     | 113,584, 68,741, 46,286, 34,868, 29,827, 27,306, 26,366, 26,280, 27,268, 28,914, 30,432, 33,039 | 26,280 |

The wire length fell by 9% and the lowest overuse by 20%, from 30,396 to 33,729 wires to 24,252 to 26,280, for 1.3% of the LUT sites. Every seed still ended with `routing diverged`, now after its eighth iteration. The register block's state without its reset gave most of it, as its single seed in runs/area-reduction.md, Section 9.4 showed (21,382 wires). In the placed netlist of seed 112 the engines now take 322,000 of the 658,000 tiles of half-perimeter, the MACs 92,000, the port datapaths 65,000, the link receivers 59,000 and the configuration block 44,000. The estimate of `flow/congestion_estimate.py` gives the copies' own nets 23.0% of the demand, the engines' shared and voting nets 18.3%, the port datapaths 13.2%, the MACs 12.3%, the front end 10.0% and the configuration block 9.1%. After placement nextpnr estimated core_clk at 26.8 to 28.0 MHz, eth_tx_clk 97.1 to 111.0, sdram_clk 71.8 to 85.1, fe_clk 83.2 to 106.1, the RGMII receive clocks 74.1 to 109.3 and reg_clk 123.1 to 133.3 MHz over the four seeds.

No run routed the design, so no routed timing, hold, crossing or bitstream figure exists. Two lessons of this section decide the next steps. The asynchronous resets of wide data registers cost far more wire than their LUT count suggests, and the engines, now half of the wire, are where most of the remaining demand is. The diagnostic netlists show that a design with fewer engines does not route either, so the engines must shed wire in their own structure, above all the 64-bit datapath of every copy and the voting between the copies, and the MACs and configuration block must not gather next to the RGMII banks.

The stream FIFO resets of runs/area-reduction.md, Section 9.7 then took 1,846 flip-flops off the 40 side resets of the FIFOs. The netlist of commit 9d822f1 packs into 65,863 TRELLIS_COMB and 38,437 flip-flops and was placed and routed by `flow/pnr.sh` of that commit on the same four seeds. The following table gives the runs.

| Seed | Wire length | Lowest overuse | Before (7e5ccef) |
|-----:|------------:|---------------:|-----------------:|
| 110  | 681,808     | 25,300, iteration 8 | 25,632      |
| 111  | 672,174     | 24,566, iteration 8 | 24,673      |
| 112  | 685,741     | 27,461, iteration 7 | 24,252      |
| 113  | 666,072     | 24,734, iteration 7 | 26,280      |

The overuse stayed within the spread of the seeds, and the wire length rose by 2%. Unlike the register block, whose three reset nets of 1,349 loads spanned the device, each FIFO side reset drives at most 194 flip-flops inside its own FIFO, so taking loads off it frees few slices and little wire. Every seed still ended with `routing diverged`.

The following picture shows the placement of seed 112 of the netlist of 7e5ccef (copies a, b and c in red, green and blue, lighter for ports 2 and 3; block RAMs in yellow).

![Placement of the netlist of 7e5ccef, seed 112](placement-7e5ccef-seed112.png)
