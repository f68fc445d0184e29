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
