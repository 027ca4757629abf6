Reference model
===============

The reference model is a transaction-level description of ``raim_top`` as you see it at the fabric port,
together with the contents of the eight DRAM channels behind it. It takes each request whole, in the order
in which the block accepted it, and returns the response that the block must give: the status, and the
data of a read or a register. It holds every stored line as the 16 encoded 40-bit beats that the DFI port
carries, so you can compare a channel's contents with the testbench's DRAM model beat by beat. It is
written in Python 3.11 with the standard library only and lives in ``model/raim_model.py``.

What it models
--------------

.. list-table::
   :header-rows: 1

   * - Part
     - Behaviour in the model
   * - GF(2^8)
     - polynomial 0x11D, generator 2, Q coefficient ``g^i`` for data line ``i``, byte by byte
   * - stripe map
     - stripe ``A / 6``, index ``A mod 6``, rotation by XOR of the 3-bit groups, P, Q and data channels,
       range check against ``STRIPES``
   * - SEC-DED (40,32)
     - encoder and decoder with the 32 largest 8-bit columns of weight three, line split into 16 beats
   * - channel states
     - healthy, erased and replaced, the rebuild pointer, and the unavailability rules for reads and writes
   * - reads
     - healthy reads, hits on pending writes, degraded reads with one lost line (from P, or Q when P is
       lost), two lost lines (the 2x2 solve), and the error for three
   * - writes
     - stripe entries that fold writes, read-modify-write of P and Q, the full-stripe path that reads
       nothing, rebuild of old data on an unavailable channel, and the single commit of an entry
   * - rebuild sequencer
     - replaced channels rebuilt stripe by stripe in address order, then marked healthy, or erased again when
       a stripe has three unknown lines
   * - grade changes
     - the grade each channel moves to and the rules for when each change may start
   * - registers
     - every address, field, default and error answer of the configuration registers
   * - faults and resets
     - bit flips in stored beats, erasure on an uncorrectable beat, the fabric reset alone and the channel
       reset alone

The model leaves out all cycle timing and DRAM timing. The timing registers are stored and read back but
change nothing. It has no credits, crossing FIFOs, response queue, refresh, DFI commands, clocks or reset
lengths, and it does not model responses returning out of order.

Running it
----------

Run the self-test from the top of the checkout:

.. code-block:: sh

   python3 model/raim_model.py --selftest

It prints one line as each group starts and ends, then ``N passed, N failed``, and exits with 1 when any
check failed. The groups check the field arithmetic against a bit-serial multiply for all 65,536 pairs,
P and Q of random stripes written through the model against a separate Horner evaluation, every single and
double erasure of random stripes (720 solves, then reads through the fabric with each of the 36 patterns
erased), every single-bit error of 200 random beats corrected and every double-bit error flagged, the
channel spread of strides of 1, 16, 64 and 4,096 lines, the registers, faults and rebuild, grade changes,
and 6,000 steps of random traffic, failures, replacements, rebuilds and resets against a flat memory.
``--seed N`` changes the random stimulus.

Two options break the model on purpose, so that you can see the self-test fail:

.. list-table::
   :header-rows: 1

   * - Option
     - What it corrupts
     - What fails
   * - ``--fault gf-coefficient``
     - the Q coefficient of data line 3 (9 in place of 8)
     - Q of random stripes, the erasure solves and the parity check after random traffic
   * - ``--fault secded-column``
     - data bit 5 takes the column of data bit 4
     - the column table, the encoder and single-bit correction

Using it from a testbench
-------------------------

.. list-table::
   :header-rows: 1

   * - Call
     - Effect
   * - ``RaimModel(stripes, instant_grade_change, hold_writes)``
     - a block just out of power-on reset
   * - ``request(op, addr, tag, data)``
     - one fabric request (op 0 read, 1 write, 2 configuration write, 3 configuration read), returns a
       ``Response`` with ``tag``, ``status`` and ``data``
   * - ``commit(stripe)``
     - closes and commits the held entry of one stripe, or of all stripes without an argument
   * - ``advance_rebuild(count)``
     - lets the rebuild sequencer rebuild ``count`` stripes, or all that remain
   * - ``finish_grade_change(c)``
     - ends the grade change in progress on channel ``c``
   * - ``inject_fault(c, stripe, beat, bits)``
     - flips the bits of a 40-bit mask in one stored beat
   * - ``replace_dimm(c)``
     - gives channel ``c`` a new, empty DIMM, before you write ``CH_MAP`` to replaced
   * - ``reset_fabric()``, ``reset_channel(c)``
     - the fabric reset alone and the channel reset alone
   * - ``dram_beats(c, stripe)``, ``stripe_lines(stripe)``
     - the stored beats of one line, and the decoded lines D0 to D5, P and Q of a stripe

The model cannot know when the design does something that depends on time, so you tell it. With
``hold_writes`` set, writes stay in their stripe's entry, reads of them are answered from it, and they
reach DRAM when you call ``commit``, which matches the design's 32-cycle wait and hand-over. Without it,
each write commits at once. With ``instant_grade_change`` cleared, a change stays in progress until you
call ``finish_grade_change``, and reads of that channel are rebuilt meanwhile. The rebuild moves only when
you call ``advance_rebuild``. Inject faults only on lines that are not pending, because a read of a pending
line never reaches DRAM in the design.

Vector files
------------

``python3 model/make_vectors.py`` writes three files into ``tests/cases/`` with a fixed seed, and
``--check`` compares the files in the checkout with what it would write and exits with 1 on a difference.
Each file starts with a comment line naming the command and a second one giving the layout. Every file
loads with ``$readmemh``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model_gf.hex``
     - 256 products ``a b a*b``, hex bytes, including reduction and inverse cases
   * - ``model_stripe.hex``
     - 20 stripes of 17 words of 512 bits: D0 to D5, P, Q, then three erasure pairs, each as a word with
       the first position in bits 7:4 and the second in bits 3:0 (0 to 5 data, 6 P, 7 Q) followed by the
       two rebuilt lines. All 28 pairs appear.
   * - ``model_secded.hex``
     - 256 data words with their check byte: zero, all ones, the 32 single bits and random words

Decisions where the specification is silent
-------------------------------------------

The model settles these points. The interface specification now states points 2 to 4, 7 to 11, 13 and 14.

1. The model's DRAM starts as all-zero beats, which is a valid codeword, so a line never written reads as
   zero with status ``ok`` and every stripe starts with consistent P and Q. This describes only the model and
   the testbench's DRAM model, which must start the same way. Real DRAM holds random data after power-on,
   and the integration notes (Bring-up) tell you to write every stripe in full before any other access.
2. A single flipped check bit is corrected and gives status ``corrected``, as a flipped data bit does.
3. A line that a read uses and that shows an uncorrectable beat erases its channel, and the read then goes
   on as a degraded read with status ``rebuilt``. It returns ``error`` only when the stripe then has three
   unknown lines.
4. A read of a line whose own channel is available is served from that channel, whatever the state of the
   other channels.
5. A degraded read with one lost data line reads the other data lines and P, or Q when P is lost. With two
   lost data lines it reads P and Q as well. The rebuild sequencer and a write that must rebuild its old
   data read every available line. This decides which injected faults are seen.
6. A write whose old data is on an unavailable channel and cannot be rebuilt, because the stripe has three
   unknown lines, is dropped from its entry. Its response was already ``ok``. The other lines of the entry
   are committed.
7. A stripe with three or more unknown lines, counting the lines of the replaced channels and of channels in
   a grade change, ends the rebuild pass before anything of it is written. The rebuild pointer stays at that
   stripe, and every replaced channel returns to erased, so that its lines are served degraded. The lines
   that the pass rebuilt earlier are not used. A later map write that makes a channel replaced starts a new
   pass from stripe 0.
8. The rebuild pointer returns to 0 whenever a channel becomes replaced, also in the middle of a rebuild of
   another channel. It keeps its final value, ``STRIPES``, after the rebuild ends. ``REBUILD`` bit 31 is 1
   while any channel is replaced. Writing ``STRIPES`` at or below the pointer ends the rebuild.
9. A ``CH_MAP`` write of healthy takes effect at once, without a rebuild. A write of the current state
   changes nothing. A map write that leaves three channels unavailable is accepted.
10. Each channel moves to the grade last written to its ``CH_CTRL``. A second write that restores the grade
    the channel runs at before the change starts withdraws the change. A write that arrives while a change is
    in progress starts a further change once that one has finished, if the grades then differ. Bit 0 reads
    back the grade last written, and bit 4 is 1 while it differs from the grade the channel runs at or a
    change is in progress. A channel runs one change at a time, and waiting changes of healthy channels
    start in the order of each channel's last ``CH_CTRL`` write. Changes of erased and replaced channels may
    run at the same time.
11. A write to ``REBUILD`` answers ``error`` and changes nothing, because the register is read-only.
12. Register bits outside the defined fields are dropped on a write and read as 0. Address bits 39:12 of a
    configuration request are ignored. Channel offsets 0x2, 0x3 and 0xC to 0xF are undefined.
13. A fabric reset keeps the grade changes that are waiting or in progress. A channel reset drops those of
    its channel and returns the channel to grade A.
14. A read that hits a pending write answers ``ok``, even when the line's channel is unavailable.
15. A write that needs a channel in a grade change is applied as if the change had ended, because the
    design makes it wait.
