HAKONE-HOG interface
====================

``hog`` takes cell histograms on a valid/ready stream on ``clk``, returns
detection records on a second stream on ``clk``, and is programmed through an
AHB-Lite slave on ``hclk``. The two clocks are asynchronous. Everything that
verification needs at the ports and registers is given here; the function
behind it is in the block specification.

Ports
-----

==================== === ===== ======= ==================================================
Port                 Dir Width Clock   Function
==================== === ===== ======= ==================================================
``clk``              in  1             compute clock, 120 MHz
``rst_n``            in  1             compute reset, active low, asserted asynchronously
``hclk``             in  1             fabric clock, 100 MHz, asynchronous to ``clk``
``hresetn``          in  1             fabric reset, active low, released on ``hclk``
``hist_valid``       in  1     clk     a cell is offered
``hist_ready``       out 1     clk     the cell is taken when both are high
``hist_data``        in  64    clk     bins 0 to 7, bin ``b`` in bits ``8b+7 .. 8b``
``hist_octave``      in  2     clk     octave of the cell, 0 to 2
``hist_row_last``    in  1     clk     last cell of a row
``hist_frame_first`` in  1     clk     first cell of a frame
``det_valid``        out 1     clk     a record is offered
``det_ready``        in  1     clk     the record is taken when both are high
``det_data``         out 64    clk     detection record
``ahb_hsel``         in  1     hclk    AHB-Lite slave select
``ahb_haddr``        in  13    hclk    byte address
``ahb_htrans``       in  2     hclk    IDLE, BUSY, NONSEQ, SEQ
``ahb_hwrite``       in  1     hclk
``ahb_hsize``        in  3     hclk    only 2 (word) is accepted
``ahb_hburst``       in  3     hclk    not used: every beat is treated alone
``ahb_hprot``        in  4     hclk    not used
``ahb_hwdata``       in  32    hclk
``ahb_hready``       in  1     hclk
``ahb_hreadyout``    out 1     hclk
``ahb_hresp``        out 1     hclk    0 OKAY, 1 ERROR
``ahb_hrdata``       out 32    hclk
``scan_en``          in  1             scan shift enable, 0 in functional mode
``test_mode``        in  1             scan test mode, 0 in functional mode
``scan_in``          in  4             scan chain inputs
``scan_out``         out 4             scan chain outputs, 0 in functional mode
==================== === ===== ======= ==================================================

Both streams follow the usual valid/ready rules: a source never waits for
ready before raising valid, and holds valid and its data until the transfer.
``hog`` keeps ``det_valid`` and ``det_data`` stable until the record is taken.
While ``det_valid`` is low, ``det_data`` keeps the last record offered (zero
after ``rst_n``), also across a drain. With no transfer of its own the AHB
slave drives ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY.

Unused and constant ports
~~~~~~~~~~~~~~~~~~~~~~~~~

The ports below are not read, or do not switch, in functional mode
(``func``), in scan shift (``shift``) or in ``both``. A value of ``-`` marks
an input that no logic reads, and 0 or 1 an output that stays at that value or
an input that the mode holds there. Every other port but the two clocks is
timed in both modes. The port report of the hand-off views fails on any port
that is unread or constant and missing here, and on any port listed here that
it finds timed.

=================== ===== ===== ==============================================
Port                Mode  Value Reason
=================== ===== ===== ==============================================
``ahb_hburst``      both  -     every beat is served alone, whatever burst it
                                belongs to
``ahb_hprot``       both  -     accesses are not told apart by their
                                protection
``ahb_htrans[0]``   both  -     a transfer starts on NONSEQ and SEQ alike, and
                                IDLE and BUSY get the same zero-wait OKAY, so
                                bit 1 alone decides
``det_data[31:29]`` both  0     reserved bits of the detection record, tied
                                low
``det_data[55:49]`` both  0     reserved bits of the detection record, tied
                                low
``scan_out``        func  0     each chain end reaches its ``scan_out`` through
                                a gate enabled by ``scan_en``
``scan_en``         func  0     held low in functional mode
``scan_en``         shift 1     held high in scan shift
``test_mode``       func  0     held low in functional mode
``test_mode``       shift 1     held high in scan shift
=================== ===== ===== ==============================================

Detection record
----------------

====== ========= =============================================================
Bits   Field     Meaning
====== ========= =============================================================
27:0   score     two's complement score of the template, ``BIAS_t + sum``
28     template  0 pedestrian, 1 cyclist (templates 0 and 1)
31:29            0
33:32  scale     0, 1 or 2 (the octave, 2^(-1/3) or 2^(-2/3) of it)
35:34  octave    0 to 2
42:36  x         left cell of the window in the scale's grid
48:43  y         top cell row of the window in the scale's grid
55:49            0
63:56  frame     frame number given at the frame's ``hist_frame_first``
====== ========= =============================================================

The window covers pixels ``x * 8 * 2^(o + s/3)`` onwards of the frame, 48 x 96
pixels at its scale. Records leave in the order of the block specification
(section "Order of work and of records"). A frame without detections sends
nothing; the frame field tells frames apart.

Register map
------------

Registers are 32 bits wide and are accessed as words only. An access waits
until the ``clk`` side has answered, typically 6 to 10 ``hclk`` cycles for a
register and 10 to 15 for a weight, and one cycle longer when its address
phase falls in the first cycle after ``hresetn`` rises. The slave answers ERROR without waiting for the ``clk``
side when the address is not in the map or not word aligned, when
``ahb_hsize`` is not 2, when the access writes ID or FRAME, and when the
``hclk`` side sees the ``clk`` side in reset.

======= =========== ==== ========== ======================================================
Offset  Name        Type Reset      Fields
======= =========== ==== ========== ======================================================
0x000   ID          RO   0x484F4701 block identifier and version
0x004   CTRL        RW   0          bit 0 ENABLE; bits 2:1 TEMPLATE_OFF
0x008   STATUS      RW1C 0          bit 0 BUSY (RO); sticky, write 1 to clear: bit 8
                                    ROW_LONG, 9 ROW_SHORT, 10 OCTAVE_SHORT, 11
                                    ROWS_EXTRA, 12 OCTAVE_BAD
0x00C   FRAME       RO   0          bits 7:0, the number the next frame will get
0x010   GAIN1       RW   0x4000     bits 15:0, scale-1 gain, unsigned Q2.14
0x014   GAIN2       RW   0x4000     bits 15:0, scale-2 gain, unsigned Q2.14
0x020   BIAS0       RW   0          bits 27:0, template 0 bias, two's complement
0x024   BIAS1       RW   0          bits 27:0, template 1 bias
0x028   THRESH0     RW   0x7FFFFFF  bits 27:0, template 0 threshold, two's complement
0x02C   THRESH1     RW   0x7FFFFFF  bits 27:0, template 1 threshold
0x1000  WEIGHTS     RW   undefined  0x1000 to 0x1FFF, 512 words of 64 bits as 1,024
                                    32-bit halves: word ``w`` template 0 at
                                    ``0x1000 + 8w``, template 1 at ``0x1000 + 8w + 4``
======= =========== ==== ========== ======================================================

Unused bits read 0 and are ignored on write. In CTRL these are bits 31:3.
Bits 2:1 were unused up to release 1.2 and hold TEMPLATE_OFF from release 1.3
on. ID is the same in these releases, so software tells them apart by writing
TEMPLATE_OFF and reading it back. With the reset thresholds and ``|BIAS_t|``
below 2^26 no window is detected.

ERROR responses
~~~~~~~~~~~~~~~

An access ends with the two-cycle ERROR response, and has no effect, when:

- its address is not in the map, or is not word aligned, or ``ahb_hsize`` is
  not 2;
- it writes ID or FRAME;
- it writes GAIN, BIAS, THRESH or WEIGHTS, or reads WEIGHTS, while
  ``STATUS.BUSY`` is 1;
- the ``clk`` side is in reset (see "Resets").

All other accesses end OKAY. The weight memory is not cleared by ``rst_n``, and
its contents are undefined after it, so a weight write that ``rst_n`` cuts may
end with ERROR and still have written its word. IDLE and BUSY transfers get a zero-wait OKAY.

Enable, drain and BUSY
----------------------

``CTRL.ENABLE`` resets to 0. While it is 0 and nothing is left to drain,
``hist_ready`` and ``det_valid`` are low and the engine holds no data.

Setting ENABLE starts the engine. The input discards beats until one carries
``hist_frame_first`` (block specification, "Input rules").

Clearing ENABLE starts a drain: ``hist_ready`` falls at once, every group of
windows that has begun is finished, and its records are offered on ``det_*``
as usual. The next group of an item begins up to 9 ``clk`` cycles before the
group ahead of it can offer its first record (its column 0, template 0), so a
drain that reaches the ``clk`` side in those cycles finishes one more group.
Once the last record has been taken, all rings, the octave queue and the input
state are cleared, and the data of the frame in progress is discarded. Beats
taken and not yet processed when the input is cleared are discarded, and
their frame starts and flags do not count. ``STATUS.BUSY`` is 1 while ENABLE is 1 and during a drain, so
software writes new parameters once it reads BUSY as 0. Setting ENABLE again
during a drain takes effect when the drain ends.

Template disable
----------------

``CTRL.TEMPLATE_OFF`` turns off the records of a template. Bit 1 turns off
the records of template 0 and bit 2 those of template 1. The field resets to
0, which gives the records of both templates, and reads back as written.
Release 1.3 added it in metal on spare cells, and from release 1.4 it is part
of the RTL, with the same function.

====================== ====================================================
TEMPLATE_OFF           Records on ``det_*``
====================== ====================================================
0                      both templates
1 (CTRL bit 1)         template 1 only
2 (CTRL bit 2)         template 0 only
3                      none
====================== ====================================================

Every window is still scored, and thresholds, timing and the frame counter
are unchanged. A record is formed only when the window's score reaches its
template's threshold and that template's bit is 0. The records that are kept
leave in the same order, so the stream is the stream of both templates
without the records of the template that is turned off.

The field is read when a record is formed, which is in the ``clk`` cycle
before the record is first offered on ``det_*``. It applies from the first
record formed after the write has reached the ``clk`` side, which is before
the write's OKAY response. A record already offered on ``det_*`` is not
affected: it stays offered, unchanged, until it is taken, even if its template
is turned off while it waits with ``det_ready`` low.

Every CTRL write loads ENABLE and TEMPLATE_OFF together, so software writes
the TEMPLATE_OFF it wants with each change of ENABLE. CTRL can be written
while ``STATUS.BUSY`` is 1, as before, and the write that clears ENABLE starts
the drain, whose remaining records follow the TEMPLATE_OFF of that write. A
write while the engine runs takes effect between two records, and which two
depends on the ``clk`` cycle that the write reaches. A change that must start
with a frame is therefore written while BUSY is 0, or with the write that sets
ENABLE.

Resets
------

``rst_n`` resets everything on ``clk``: programmed state, status, frame
counter, rings, records in the FIFO and the ``clk`` end of the AHB handshake.
It is asserted asynchronously and released two ``clk`` cycles after the pin
rises. ``hresetn`` resets the AHB slave and the ``hclk`` end of the handshake;
the SoC releases it synchronously to ``hclk``. Each reset is also
synchronized into the other clock domain, on both edges, and there clears that
domain's end of the handshake.

Minimum length: each reset must be held low for at least 100 ns (12 ``clk``
cycles and 10 ``hclk`` cycles), so that the other domain sees it.

============================ =====================================================================
Case                         Outcome
============================ =====================================================================
``rst_n`` alone              The ``clk`` side returns to its reset state. Accesses whose address
                             phase falls while ``rst_n`` is low end with ERROR. Those in the first
                             6 ``hclk`` cycles after it rises end with ERROR or are served
                             normally, and later ones are served normally. A transfer waiting when
                             ``rst_n`` falls ends with ERROR, or OKAY with its answer if the
                             ``clk`` side had already answered it. ``hist_ready`` and
                             ``det_valid`` are low from the assertion on.
``hresetn`` alone            The AHB slave returns to idle with ``ahb_hreadyout`` high. Programmed
                             state, status and the engine are unchanged and keep running. A write
                             in flight either took effect completely or not at all. An access in
                             the first cycle after ``hresetn`` rises is served normally, possibly
                             after extra wait states.
both                         Everything returns to its reset state. Accesses after ``hresetn``
                             rises follow the row of ``rst_n`` alone, whichever reset rises
                             first.
============================ =====================================================================

No port accepts a transfer while the logic behind it is in reset:
``hist_ready`` stays low during ``rst_n``, ``det_valid`` is low, and the AHB
slave answers nothing but ERROR for the ``clk`` side while the ``hclk`` side
sees it in reset.

Requests that meet
------------------

====================================================== ==================================================
Case                                                   Outcome
====================================================== ==================================================
STATUS write of 1 to a bit in the cycle its event       the bit stays set
sets it
ENABLE cleared while a record waits with ``det_ready``  the record stays offered until taken; the drain
low                                                     waits for it
TEMPLATE_OFF bit set while a record of that template    the record stays offered and unchanged until
waits with ``det_ready`` low                            taken; later records follow the new value
Weight access while the columns read weights            cannot occur: refused with ERROR while BUSY
Parameter write while scoring                           cannot occur: refused with ERROR while BUSY
``hist_frame_first`` with a new ``hist_octave``         a frame start; the octave starts with it
Input, resampler and normalizer on one bank             fixed priority (normalizer, resampler, input);
                                                        results do not depend on the order
Output FIFO full                                        the columns wait; no record is lost
====================================================== ==================================================
