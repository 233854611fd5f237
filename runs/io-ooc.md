# Out-of-context timing of the time base and the resets

`make io-ooc` synthesizes each unit alone with `synth_ecp5 -nowidelut` and
places and routes it with `nextpnr-ecp5 --85k --package CABGA554 --speed 7
--out-of-context --placer static`, one third above its clock.

An out-of-context run has no pins, and nextpnr refuses an ODDRX1F whose Q
is not a top-level output:

```
ERROR: ODDRX1F 'chip_pins[3].trig_cell' Q output must be connected only to a top level output
```

For this run only, `tt_timebase` is built with `FABRIC_OUTPUTS = 1`, which
puts plain registers where the ODDRX1F cells are. The pattern logic that
feeds D0 and D1 is the same in both builds. `tt_resets` is constrained per
clock by `tests/unit/io/ooc/resets_clocks.py`.

| unit | clock | target | achieved | FF | LUT |
| --- | --- | --- | --- | --- | --- |
| tt_timebase | clk_core | 100 MHz | 201.6 MHz | 277 | 207 |
| tt_resets | clk_core | 100 MHz | 239.5 MHz | 30 | 62 |
| tt_resets | clk_eth_tx | 166 MHz | 1078.8 MHz | | |
| tt_resets | clk_eth_rx | 166 MHz | 1215.1 MHz | | |

`tt_link_capture`, `tt_clocks` and `tt_rgmii_io` consist of I/O and clock
primitives that need pins, so they were timed in the I/O ring instead (see
`runs/io-ring.md`). There every link clock reaches at least 194 MHz, above
the 166 MHz target, but in context and not alone.

## After the registered global clear (56e66cb)

The time base now also decodes a clear of every chip into the register
`clear_all`. `make io-ooc` in a clean clone of 56e66cb gives `tt_timebase`
160.6 MHz at 100 MHz and `tt_resets` 241.0, 1,109.9 and 1,129.9 MHz on
clk_core, clk_eth_tx and clk_eth_rx, every unit above its target.
