Slot count from the first synthesis
======================== ============ ============
Figure                   SLOTS = 16   SLOTS = 8
======================== ============ ============
Cells                    38,865       31,203
Flops                    10,243       8,626
Clock gates              378          242
Logic cells              27,996       22,216
Area with macros (um2)   10,752       9,641
======================== ============ ============

Eight slots come nearest the planned 22,000 cells, so ``SLOTS`` is 8. The
input FIFO (12 entries of 306 bits, about 4,100 flops) and the slot tracker
(about 1,600 flops at eight slots) are the largest parts. Both counts lie
within the specification's size limit for the slice.

An earlier synthesis ran Yosys ``clockgate`` on coarse flops, where it found
only 8 groups, and gave 52,085 cells at 16 slots because every enable
became a multiplexer. Moving the pass after fine mapping, and recasting
flops whose reset overrides their enable so that the gate opens during reset,
removed about 13,000 cells.

At eight slots the 64-entry fallback queue holds every quad in flight, so
no quad is parked, and the parking path is switched off by a parameter.
