# Slot check of the link receiver

A sampler stop of 1 to 5 periods puts a chip's count that many slots
behind, and the clock check sees it only when its sum already stood at the
edge of its band. The link then stayed locked and every later tag of the
link left early. The receiver now compares the count of each reference
item with S at the request that produced it, learns the gap once per time
base and takes the link down when the gap moves (specification, "Slot
check"). The RTL is at ad9962c, the specification at ee9714d. The runs
below used clean clones of those commits with `TMPDIR=/tmp`.

## Unit test

`unit-ref-slip` (`tests/unit/ref_slip/run.sh`, Icarus) drives one
`tt_link_rx` with a chip model whose count follows its sampler phase and
answers each request with 8 reference frames. It runs six simulations side
by side in 11 s.

```
[ref-slip] pulse phase 0: 16 sampler phases, 64 triggers, no take-down
[ref-slip] pulse phase 1: 16 sampler phases, 64 triggers, no take-down
[ref-slip] pulse phase 2: 16 sampler phases, 64 triggers, no take-down
[ref-slip] slip of 1 periods: down 1373 ns after the slip, 1 reference items passed
[ref-slip] slip of 6 periods: down 1373 ns after the slip, 1 reference items passed
[ref-slip] slip of -1 periods: down 1373 ns after the slip, 1 reference items passed
[ref-slip] slip of 2 periods before the first reference: one take-down at the next relock, then learned again
[ref-slip] planted fault caught
```

Every slip of -1 to 6 periods took the link down at the first reference
item after it and left SLIPS 1, DOWNS 1, HUNTS 1 and CLOCK_LOSSES 0. The
link clock keeps running in this test, so the clock check never fires and
the slot check is seen alone. With `dut.slot_slip` forced to 0 the slip
run reports its misses and the script fails unless it does.

The sweep keeps every sampler phase free of wander, so it shows that no
phase of the sampler or of the core clock fires the check on its own. It
does not show the behaviour of a trigger edge that wanders across a
sampler edge, which the specification excludes.

## Top-level runs

At ee9714d, `make top-drift top-drift-ramp top-faults` passed all eight
scenarios. No run counted a slip.

| scenario | reference pulses per chip | SLIPS | DOWNS |
| --- | --- | --- | --- |
| `top-drift` | 32 | 0, 0, 0, 0 | 0, 0, 0, 0 |
| `top-drift-ramp` | 7 | 0, 0, 0, 0 | 0, 0, 0, 0 |
| `top-chip-clock-stop` | 0 | 0, 0, 0, 0 | 0, 1, 0, 0 |
| `top-chip-clock-stop-short` | 0 | 0, 0, 0, 0 | 0, 0, 1, 0 |
| `top-skew-rejoin` | 0 | 0, 0, 0, 0 | 0, 0, 0, 1 |
| `top-skew-rejoin-short` | 0 | 0, 0, 0, 0 | 0, 0, 0, 1 |
| `top-skew-rejoin-late-start` | 0 | 0, 0, 0, 0 | 0, 0, 0, 0 |
| `top-all-links-lost` | 0 | 0, 0, 0, 0 | 1, 1, 1, 1 |

The fault scenarios run with the drift tracker off, so they show only that
the check stays silent without requests and that a relock keeps working.
A relock with the tracker on is seen in `top-chip-slip`
(`runs/top-limits.md`) and in `unit-ref-slip`. `top-standin-links` runs
the stand-in top, whose own requests every 20 us now reach the receivers,
and passed.

## Slip scenario and CI

`make top-chip-slip` at 1f5a72d (same RTL as ad9962c) passed with the
figures of `runs/top-limits.md`: the 1- and 2-period stops on link 1 were
taken down by the slot check 3.2 us and 23.4 us after the stop, the five
stops of 3 to 5 periods by the clock check within 0.08 us, and SLIPS read
0, 2, 0, 0.

```
[slips]    1  200.002      1  203.184        211.400  the reference check
[slips]    1  500.002      2  523.411        530.760  the reference check
[slips] link 1: SLIPS 2, 2 slips for the reference check, CLOCK_LOSSES 1, 1 slips for the clock check
```

The first CI run after SLIPS was added failed `top-control`. The host's
register sweep had grown by the four SLIPS_k registers, which moved the
replies in time. A late reply then made host[4] due at a start time that
had already passed, the testbench's main loop stepped back from 154.5596 us
to 154.538 us, and the frame was driven on the RGMII pins in time that the
RTL had already simulated. The RTL never saw the frame and sent no reply.

| figure | c9c9a79 | 1f5a72d |
| --- | --- | --- |
| `top-control`, host[4] (tag 0x10) | no reply, UNMAPPED_COUNT 4 against 6 | replied, pass |
| CI, clean clone, `make test` | 35 passed, 3 failed (also `unit-crc-hunt` and `top-standin-links`, see below) | 46 passed, 0 failed |

The host now starts a frame no earlier than its last step (1f5a72d). The
other two failures of the first run came from the new `ref_pulse` input:
the crc-hunt testbench did not connect it, which Verilator refuses, and
the stand-in top left it open, so Verilator's random initial value set it
and links 1 and 3 went down. Both are connected since 0dd47c6. The CI run
at 1f5a72d took 11 minutes on 15 cores with a load of about 50 from other
work, so it does not show the CI time of an idle machine.

## Trigger edge across a sampler edge

The specification requires the falling edge of a reference request to
reach the chip's flop outside the wander of its sampler edges, and the
unit sweep keeps every phase clear of them. `top-trigger-wander`
(`mk/top_limits.mk`, part of `make top-limits`) breaks that requirement on
one link. Chip 1 keeps its usual phase of 1.7 ns and 250 ps of wander, with
a period of 220 us, and gets a trigger delay of 367 ps, so its request
falls at 13.333 + 0.367 - 1.7 = 12.000 ns, on a sampler edge. The chip
model logs each request with the count it read and the distance of the
trigger edge from the sampler edges. The other three chips show 733,
1,467 and 1,833 ps from their nearest edge without wander, as the
specification's placement of the chips gives. The run has drift tracking
on (INTERVAL 64 us) and 5 M hits/s per link for 1 ms. At 850 us the host
writes INTERVAL 65535, so that no request follows the final register
read. A first run with a wander period of 290 us and without that write
failed the model check, which counted 7 relock clears against DOWNS_1 = 6,
because the last take-down came at 1,099 us, during the final read.

`wander.py` applies the three rules of the slot check to the requests
that reached the locked lane and compares them with the lock LED and the
counters. Link 1 read its gap as 2 or 3 with the sign of its wander.

```
[wander]   request, us   count  gap  edge, ps  nominal, ps  first frame, us  rules           down, us
[wander]        74.812   18703    3       226            0           74.851  learned                -
[wander]       138.852   34713    3        47            0          138.905  same gap               -
[wander]       202.892   50722    2      -249            0          202.959  taken down       203.238
[wander]       266.932   14083    3        81            0          266.959  gap restored           -
[wander]       330.972   30093    3       208            0          331.011  same gap               -
[wander]       395.012   46102    2      -187            0          395.065  taken down       395.344
[wander]       459.052   14192    2      -113            0          459.119  learned again          -
[wander]       523.092   30203    3       245            0          523.119  taken down       523.398
[wander]       587.132   14092    2       -12            0          587.171  gap restored           -
[wander]       651.172   30102    2      -238            0          651.225  same gap               -
[wander]       715.212   46113    3       134            0          715.279  taken down       715.558
[wander]       779.252   14083    3       170            0          779.279  learned again          -
[wander]       843.292   30092    2      -221            0          843.331  taken down       843.611
[wander]       907.332   13982    2       -57            0          907.385  learned again          -
[wander] link 1: 14 requests taken by the lane, the gap read changed 7 times, 5 take-downs, 3 gaps learned again and 2 gaps restored at the first reference after a take-down
```

| figure | link 0 | link 1 | link 2 | link 3 |
| --- | --- | --- | --- | --- |
| requests answered | 14 | 14 | 13 | 13 |
| gaps read | 3 | 2 and 3 | 2 | 2 |
| take-downs, by the rules and by the LED | 0 | 5 | 0 | 0 |
| SLIPS, DOWNS, CLOCK_LOSSES | 0, 0, 0 | 5, 5, 0 | 0, 0, 0 | 0, 0, 0 |
| tags received, lost | 5,005, 0 | 4,629, 169 | 4,971, 0 | 4,703, 0 |

Every take-down came 0.28 us after the request's first frame reached the
pins, and the link locked again 6.7 to 7.6 us later and was cleared
0.2 to 0.3 us after that. The 169 lost tags are hits of link 1 that reached the
chip while it hunted, which are not counted. The model check matched all
19,308 tags with no mismatch, and `recovery.py --tolerance-ps 1000` found
every tag of every link within 1 ns of its hit's true time.

Two of the seven changes of the gap came at the first reference after a
take-down and showed the learned gap again, so the link stayed up, as the
third rule says. The specification's sentence on the trigger timing says
that such a chip has its link taken down at the reference that changes,
which is looser than its rules: the take-downs come at each gap that
differs from the learned one, except at the first reference after a
take-down.

The model check lets every request in a `trigger_wander` window take its
link down, so it does not test the rules. Two copies of the RTL of
`tt_link_rx` showed that `wander.py` does.

| copy | model check | `wander.py` |
| --- | --- | --- |
| slot check never takes the link down | pass | fails: 5 take-downs expected, SLIPS 0 |
| gap never learned again after a take-down | pass | fails: SLIPS 7, take-downs at requests that learn the gap again or find it |

`wander.py` also failed on `top-chip-slip`, which has no trigger window,
on the run folder with SLIPS_1 set to 4, with one gap of `link1.requests`
lowered by one and with the LED lines of one take-down removed. The model
check failed on the folder without its trigger windows, with five relock
clears that had no cause.

The runs used an export of 35a83f2 with the testbench changes of this
record, because the RTL in the working tree was being changed and its
register reads failed the host check. Each ran once, with one seed and
one wander period. No request fell while link 1 was down or waiting for
its link clear, so that branch of `wander.py` was not exercised. The chip
model reads the count on the side of the sampler edge where the trigger
edge falls, with no setup or hold window and no metastability.

## Size and timing

`scripts/link/synth.sh` on one receiver:

| figure | 0bc58fc | ee9714d |
| --- | --- | --- |
| LUT4 | 1,138 | 1,136 |
| CCU2C | 191 | 204 |
| LUTs in all | 1,536 | 1,560 |
| flip-flops | 1,618 | 1,662 |
| EBR | 2 | 2 |

`make link-ooc`, four seeds, clk_core constrained at 100 MHz and clk_link
at 166 MHz:

| seed | clk_core, 0bc58fc | clk_core, ee9714d | clk_link, 0bc58fc | clk_link, ee9714d |
| --- | --- | --- | --- | --- |
| 1 | 145.65 MHz | 139.66 MHz | 199.96 MHz | 193.57 MHz |
| 2 | 140.73 MHz | 130.58 MHz | 196.54 MHz | 199.72 MHz |
| 3 | 151.84 MHz | 149.63 MHz | 198.81 MHz | 192.83 MHz |
| 4 | 154.70 MHz | 142.15 MHz | 199.40 MHz | 190.88 MHz |

Every seed still closes a third above 75 MHz. The worst clk_core path of
seed 2 at ee9714d runs from the clock check's decoded count to
`slip_seen`, not through the new logic, and spends 5.41 of its 7.66 ns in
routing. The new check is two register stages of 8-bit arithmetic. The
whole design was not placed and routed with it, so its effect on the
release clk_core margin of 82.4 to 87.6 MHz is not known.
