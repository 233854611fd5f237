Binner registers
================

Each lane has its own binner block, lane k at byte address
0x6000 + 0x100 * k. The block sets the dead time of each of the lane's
eight channels and counts the tags that the dead-time rule suppressed
(see the specification, Dead-time suppression). Offsets below are byte
offsets inside the block, and channel c of a per-channel register is at
the offset plus 4 * c. Registers are 32 bits wide. Bits not listed read 0
and ignore writes, and so do the offsets from 0x40 to 0xFC. DEAD_TIME_c,
like every ranged field, compares the whole written word with its range.

Register map
------------

======  ============  ======  ========  ===========================================  ==============================================
offset  name          access  reset     fields                                       side effects
======  ============  ======  ========  ===========================================  ==============================================
0x00    DEAD_TIME_c   RW      0         [15:0] dead time D of channel c, in          the whole written word counts, and any value
                                        1/16 slot (250 ps), 0 turns the rule off     above 0xFFFF is written as 0xFFFF and counted
0x20    SUPPRESSED_c  RW      0         [31:0] tags of channel c suppressed by the   a write of any value clears it
                                        rule
======  ============  ======  ========  ===========================================  ==============================================

The reset column gives the value after a core reset. SUPPRESSED_c stops
at 0xFFFFFFFF, and a tag that the rule suppresses after that is not
counted. A counter clear, global or of the link alone, clears neither
register, as it clears no counter of the link or queue blocks.

A write of DEAD_TIME_c compares the whole 32-bit value with 0xFFFF, so a
write of 400,000 (0x00061A80) sets D to 0xFFFF (16.38 us) and not to its
low half 0x1A80. A clamped write pulses clamp input 12 + k of the system
block's CLAMP_COUNT.

The block has no read-and-clear alias. To follow the suppressions of a
long run, read SUPPRESSED_c without clearing it and take the difference of
two reads, which is exact while the later read is below 0xFFFFFFFF. A
count takes at least 229 s to get there at the full link rate. A write
that clears the count loses the suppressions between your last read and
the write.

The model and the testbench name these registers by the channel number of
the tag record, n = 8 * k + c, so ``binner.DEAD_TIME_12`` is channel 4 of
lane 1 at byte address 0x6110.

D runs from 0 to 65,535 units, which is 0 to 16.38 us. That covers the
recovery times of superconducting nanowire detectors (tens of
nanoseconds) and of silicon and InGaAs avalanche diodes (tens of
nanoseconds to about 10 us). Set D at or a little above the detector's own
dead time. A hit exactly D after the last accepted hit of its channel is
kept.

Access timing
-------------

The binner reads DEAD_TIME_c, the dead-time state and SUPPRESSED_c of a
channel in every cycle in which it judges or counts a tag of that channel,
and each of them has a single read port. The binner therefore makes a
register access in a free cycle, one in which none of its stages from the
input register to the count stage holds an item, which is a cycle that
follows three cycles in which it took no item. Count the cycle in which
``reg_sel`` rises as cycle 0.

1. The binner goes on taking items and makes the access in the first free
   cycle from cycle 0 on.
2. If none of cycles 0 to 3 is free, it takes no item from cycle 4 until
   the access, which then comes in cycle 7 at the latest.
3. ``reg_ack`` is high in the cycle after the access, at most 8 cycles
   after ``reg_sel`` rises, and the bus answers at most 13 cycles after it
   takes the request. The binner takes items again from the cycle of
   ``reg_ack``.

An item taken before the access cycle has passed the count stage when the
access is made, and an item taken in that cycle or later reaches the rule
after it. So a write of DEAD_TIME_c applies to every tag of channel c
that the binner takes from the access cycle on and to none that it took
before, a read of SUPPRESSED_c counts exactly the tags suppressed among
those taken before, and a write of SUPPRESSED_c clears exactly those. No
increment can meet a read or a clear. Writing DEAD_TIME_c changes neither
the channel's last accepted time nor whether it is armed.

At the full hit rate the binner takes an item every 4 cycles, so one of
cycles 0 to 3 is always free and an access never stops the lane. Step 2
applies only when items arrive less than 4 cycles apart, and the
specification (Dead-time suppression, Pipeline and access) shows that it
puts no backlog into the crossing FIFO during a peak.

During the 8 cycles after a core reset the block clears its per-channel
values, and an access waits until they are clear. The lane takes no item
in that time, because the calibration unit refuses input for 512 cycles
after a core reset. A request taken in the first cycle after the reset
ends has its select rise 2 cycles later, waits for the clear and is
acknowledged 9 cycles after the reset ends. That is 7 cycles after its
select rises, inside the bound of step 3, so the bound has no exception
after a core reset.

Lane module
-----------

The block is part of ``tt_binner``, which gets the standard register port
set of the microarchitecture (Register bus) with its ``reg_clamp``
output. Its stream ports are unchanged.
