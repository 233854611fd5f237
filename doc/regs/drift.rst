Drift tracker registers
=======================

The drift tracker block sits at byte address 0x3000. It holds the drift
settings that every calibration lane uses and schedules the reference
pulses of the four chips. Offsets below are byte offsets inside the block,
and chip k of a per-chip register is at the offset plus 4 * k. Registers
are 32 bits wide. Bits not listed read 0 and ignore writes, except a
ranged field, which compares the whole written word. An offset inside the
block's 256 words that no register uses reads 0. A request is
acknowledged in the cycle after ``reg_sel`` rises.

Register map
------------

======  ===============  ======  ==========  =========================================  ==========================================
offset  name             access  reset       fields                                     side effects
======  ===============  ======  ==========  =========================================  ==========================================
0x00    ENABLE           RW      0           [0] enable                                 clearing enable sets every drift to 0 and
                                                                                        stops the pulses
0x04    INTERVAL         RW      256         [15:0] reference interval per chip, us     a value below 64 is written as 64, a value
                                                                                        above 0xFFFF as 0xFFFF, both counted
0x08    GAIN             RW      4           [3:0] g, the drift update gain 2^-g        a value below 1 is written as 1, a value
                                                                                        above 12 as 12, both counted
0x0C    EXPECTED_PHASE   RW      0           [16:0] target fine phase of a reference
0x10    PULSES_k         RW      0           [31:0] reference pulses sent to chip k     any write clears the count
0x20    WITHHELD_k       RW      0           [31:0] due pulses withheld on a busy link  any write clears the count
0x30    BUSY             RO      0           [3:0] link k above 90 % photon frames in
                                             the current or last 4 us window
======  ===============  ======  ==========  =========================================  ==========================================

The reset column gives the value after a core reset. The counters stop at
2^32 - 1. A write to PULSES_k or WITHHELD_k in the cycle of a pulse or a
withhold clears the counter, and that event is not counted. A clamped
write pulses clamp input 9 of the system block's CLAMP_COUNT.

Schedule
--------

When you set enable, chip k gets its first pulse (1 + k / 4) intervals
later, so the chips are a quarter interval apart. Each chip then counts
its interval from the cycle in which its pulse went out, so a pulse that
was held by a clear or withheld on a busy link still leaves a full
interval before the next one. A new INTERVAL applies from each chip's next
pulse. Several due chips are served one per pulse, lowest chip first.

Clearing enable withdraws a pending request. A request that the time base
has already taken still goes out and is not counted in PULSES_k.
