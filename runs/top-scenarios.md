# Top-level scenarios on tt_top

The four fault scenarios and the planted-fault run were run on the real top
level with the Verilator testbench, from a clean clone of commit 115edfc,
one after another on the loaded machine (`make top-clock-stop top-crc-burst
top-dark top-false-lock top-planted`). Each run generates the stimulus with
`model.gen`, drives every link pin at bit level, captures RGMII and compares
the decoded stream with the bit-exact model slot by slot.

| scenario | fault | simulated | tags expected | received | mismatches | largest latency | result |
| --- | --- | --- | --- | --- | --- | --- | --- |
| top-clock-stop | link 1 forwarded clock stopped 5 us at 50 us | 307.3 us | 3,627 | 3,627 | 0 | 51.1 us | pass |
| top-crc-burst | link 3 frames corrupted for 1.5 us at 60 us (28 frames) | 307.3 us | 4,039 | 4,039 | 0 | 50.8 us | pass |
| top-dark | link 2 at dark-count rate (3 hits), three links busy | 287.3 us | 3,846 | 3,846 | 0 | 51.0 us | pass |
| top-false-lock | chips start with counts in the 0xA region where idle frames pass the CRC 132 bits off | 147.2 us | 1,237 | 1,237 | 0 | 51.5 us | pass |
| top-planted, fine bit flipped in tag 100 | planted in the testbench | 202.2 us | 2,581 | 2,581 | 1 | | caught |
| top-planted, one FCS corrupted | planted in the testbench | | | | | | caught |

In the clock-stop and CRC-burst runs the faulted link went down, hunted,
locked again and got a clear of its own chip, so its later tags carry S at
that clear edge as their offset (three restart frames on link 3 in the
burst run). The scenarios keep hits out of the declared lossy windows, so
these runs show recovery with correct times, not the handling of tags in
flight at the fault. Note that the testbench's chip keeps counting while
its forwarded clock is stopped, so a chip whose count falls behind during a
stop is not simulated. The per-chip clear makes the count before the stop
irrelevant, but no run shows it.

No run here writes a register, so calibration never swaps (k = 16 needs
65,536 hits per channel), the drift tracker stays off, and no control
packet is sent.

## Corrections

Two statements above do not hold, as later runs showed
([top-link-faults.md](top-link-faults.md)). In `top-clock-stop` link 1
never locked again after the stop: its LED stayed low to the end and its
log holds no restart frame after the stop, because no link reset followed
the lost clock. Its later tags matched the model only because the model
follows the frames as sent. And the testbench's chip model sent every hit
one slot late after each link clear (fixed in e6687ed), which the model
check could not see for the same reason. Every scenario here passes the
model check at aae45f9 ([top-sweep.md](top-sweep.md)). The four targets now
also run the true-time check of `tests/top/recovery.py`, and all four
passed it on the RTL of aae45f9 when it was added (largest latency 50.8 to
51.5 us).
