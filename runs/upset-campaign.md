# Upset Injection on the Transport Engine

## 1. Method

Upsets are injected through a VPI module (`sim/vpi/upset.c`) that runs under Icarus as system functions and under Verilator (`--vpi --public-flat-rw`) as DPI functions. It counts the storage bits under a scope, flips one of them by index as a deposit that the flip-flop keeps until it is next written, flips chosen bits of a RAM word, and logs every flip with its time, full signal name and bit. The storage bits are taken from a flip-flop list that yosys derives from the clocked processes (`proc_dff`), so a reg written in a combinational block is never hit. One copy of the engine holds 4,234 such bits, of which 1,568 are in its two LUT-RAM queues.

The testbench (`tb_engine_upset.v`) drives one engine at 90 MHz with 8 open connections (even ones ordered), 2,500 new packets sent back to back with random gaps of 0 to 7 cycles, a far end that returns credit after 40 cycles and acknowledges after 400, done 4 cycles after each release, release backpressure one cycle in seven, a scrub tick every 64 cycles, and a close and reopen of connection 5 halfway. Requests of connection 7 go unacknowledged for the first half of the run, so they time out and are sent again (timeout of one sweep). Every output transaction (take of a new packet or control record, response, release, probe, voted command result, event strobes and ECC strobes) is written with its cycle. A run that reaches 150,000 cycles ends as incomplete.

`tests/upset/run_campaign.sh` runs the clean reference, a control run, and the upset runs in parallel, and compares each with the reference by `compare.py`. The following table gives the run kinds and the pass rule.

| Kind | Injection | Pass rule |
|---|---|---|
| flop | 10 single-bit flips into flip-flops or LUT RAM of one copy, at random cycles | trace identical to the clean run, cycle for cycle |
| flop3 (control) | 100 flips, each into the same bit of all three copies | trace must differ |
| ram1 | 4 single-bit flips into connection-table or tracker words | trace identical except ECC strobes, no uncorrectable read |
| ram2record | two bits of one word of the victim's connection record | victim reset, other connections' responses, first sends and command results unchanged |
| ram2entry | two bits of a live tracker entry of the victim | as ram2record |

A double flip can be written over by the pipeline before any read sees it. The testbench repeats the flip, up to five times, until an uncorrectable read is reported, and a run where that never happens is reported as overwritten and counts as not exercised.

## 2. Results

The campaign was run under Verilator with seed 1 (`tests/upset/run_campaign.sh verilator`, 1.5 minutes on 12 jobs). The following table gives the outcome counts.

| Kind | Runs | Injections | Outcome |
|---|---|---|---|
| flop, copy_a / copy_b / copy_c | 24 | 240 (80 per copy) | 24 masked |
| flop3 control | 1 | 100 per copy | unmasked (engine stalled), as required |
| ram1 | 6 | 24 | 6 corrected, outputs identical |
| ram2record | 4 | 6 | 3 detected and contained, 1 overwritten |
| ram2entry | 2 | 2 | 1 missed, 1 incomplete |

The script ends with `35 passed, 2 failed` and exits non-zero. The flop flips landed in the queues (99), the connection record registers (59), the feedback state (18) and the other pipeline registers (64). No single-copy flip changed a voted output, and the per-copy command outputs never disagreed.

## 3. Failures

A double error in a tracker entry does not reset its connection. The engine resets a connection only on `s3_record_double` (rtl/transport/admission_core.v, line 508). `s3_entry_double` (line 1015) is only reported through the event flags (lines 844 and 845), and the owner search by list pointers is not implemented. In run `entry6` the error was counted once and connection 6 kept running on a corrupt entry. In run `entry3` the engine stalled, and only 92 of 2,500 packets were taken in 150,000 cycles:

    INJECT cycle=5210 entry=43 conn=3 bits=38,64
    ERROR cycle limit reached with 92 of 2500 packets taken, 418 releases

The timer sweep does not write a corrected entry back (rtl/transport/admission_core.v, lines 680 to 689, no `entry_en`). A single flip in a tracker word therefore stays in the RAM and is corrected on every read (44 corrected reads for 4 flips in run `ram1_5`), and a second upset in the same word becomes a double error. The connection tables are written back by the scrub slot.

NAK records are ignored (rtl/transport/admission_core.v, line 624), so the far end's NAKs in this stimulus cause no retransmission, and the retransmission path is exercised only by the timeout.

## 4. Not covered

Flip-flops outside the three copies were not injected: the voters, the encoders, the write-data register after the encoder, the EBR output register and the RAM read registers. The plan does not triplicate these. An upset in the encoded write word or in the read register appears as a single error in one word and is covered by the ram1 runs only in effect. The reset synchronizers, command synchronizers and clock-loss flags sit in the core registers, not in the engine, and were not injected. Units that are not triplicated (link receivers, MAC, datapath, SDRAM controller) and the frame FIFO were not injected. Upsets at a clock edge, multiple-bit upsets in flip-flops and flips during reset or the table rebuild were not tried. The probe output was constant in every run. The Icarus build of the same campaign was started with a reduced run list to confirm the mechanism under a second simulator.


## Owner search for tracker double errors

The first campaign found that a double error in a live tracker entry was counted but never reset its connection (runs entry3 and entry6), and that run entry3 stalled the engine. The engine now leaves a broken entry unchanged, takes its owner from the timer sweep (a live entry whose next pointer reaches the slot, or a connection whose head or tail is the slot) and resets that connection, then frees its entries over a second sweep. The engine testbench flips two bits in an entry in the middle of a data list and expects exactly that connection to be reset while another keeps running. It failed 3 checks on the previous engine and passes 34 of 34 now.

| Campaign run (seed 1, Verilator) | entry3 | entry6 | record4 | Final line |
|---|---|---|---|---|
| before the owner search | missed | missed | spread | 34 passed, 3 failed |
| after | detected, connection 3 reset, others unchanged | detected, connection 6 reset, others unchanged | spread | 36 passed, 1 failed |

Run record4 flips two bits of connection 4's table word. Connection 4 is reset as it must be, but the order of a request and a data first send of connection 3 differs from the clean run, so the run counts as spread. It failed the same way before the change. Whether the engine or the comparison, which does not tie the two classes of an ordered connection together, is at fault has not been analysed.
