Altair-BSE interface
====================

Altair-BSE takes one 1 ms complex correlation for each search cell of a grid of
up to 256 cells. For every cell it keeps twenty coherent partial sums, one for
each possible data-bit edge offset, and adds the energy of each 20 ms window as
it closes into a noncoherent accumulator for that cell and offset. At each dump
it reports, for every offset, the strongest cell and the energy summed over all
cells, and then the offset and cell with the largest accumulation. A serial
ring sets the grid size and the dump length.

We describe here what is seen at the ports and in the ring register. The
reference model (``model/altair_bse_model.py``) follows this note bit for bit.


Ports
-----

The top module is ``altair_bse`` with one parameter, ``LANES``, which is 20.

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 10 64

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Compute clock, 120 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Compute reset, active low
   * - ``corr_valid``
     - in
     - 1
     - ``clk``
     - A correlation is offered
   * - ``corr_ready``
     - out
     - 1
     - ``clk``
     - The engine takes the correlation (registered)
   * - ``corr_som``
     - in
     - 1
     - ``clk``
     - The correlation is the first cell of a millisecond
   * - ``corr_i``
     - in
     - 6
     - ``clk``
     - In-phase correlation, two's complement
   * - ``corr_q``
     - in
     - 6
     - ``clk``
     - Quadrature correlation, two's complement
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - A result word is offered (registered)
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - The receiver takes the word
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - Result word (registered)
   * - ``res_last``
     - out
     - 1
     - ``clk``
     - The word is the winner word, the last of a dump (registered)
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 20 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - Ring reset, active low, released on ``ring_clk``
   * - ``ring_in``
     - in
     - 1
     - ``ring_clk``
     - Serial data into the ring
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``
     - Serial data out of the ring (registered)
   * - ``ring_shift``
     - in
     - 1
     - ``ring_clk``
     - Shift enable
   * - ``ring_update``
     - in
     - 1
     - ``ring_clk``
     - Copies the ring into the configuration
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, low in functional operation
   * - ``scan_mode``
     - in
     - 1
     - static
     - Test mode, low in functional operation
   * - ``scan_in``
     - in
     - 9
     - see below
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 9
     - see below
     - Scan chain outputs

Scan chains 0 to 7 are on ``clk`` and chain 8 on ``ring_clk``. High
``scan_mode`` forces every clock gate open and lets ``rst_n`` reach the
registers directly. Until the chains are inserted, ``scan_out`` reads zero and
``scan_in`` and ``scan_en`` have no effect. Everything below assumes that
``scan_en`` and ``scan_mode`` are low.


Handshakes
----------

The correlation and result ports use valid and ready. A transfer takes place on
a rising edge of ``clk`` at which both are high. The sender raises valid without
waiting for ready, and holds valid and its data steady until the transfer. ``corr_ready`` may be low in any cycle and does
not depend on ``corr_valid`` in the same cycle. ``res_valid`` stays high, and
``res_data`` and ``res_last`` stay steady, until the word has been taken. The
receiver may hold ``res_ready`` low for as long as it likes, and no word is lost.


Throughput
----------

For a grid of two or more cells the engine takes one correlation every four
cycles of ``clk`` when they are offered back to back. On a grid of ``N``
cells, two or more, the first accepted correlations of two consecutive
milliseconds with no dump between them lie at most ``4 * N`` cycles apart (1024
on a 256-cell grid, which is 4.0 cycles per cell). The specification allows at
most 4.0. In steady state, when the millisecond before also followed one of the
same period, they lie exactly ``4 * N`` cycles apart. The
first pair after a memory clear or a dump may be up to two cycles shorter,
since the first correlation of a millisecond is not tied to the four-cycle
rhythm of the one before.

A grid of one cell is slower, because a cell's rows are written in the four
cycles after they are read. The engine inserts one empty group of four cycles
between two correlations of the same cell, so it takes one correlation every
eight cycles.

Result words leave at up to one per cycle.


Correlation stream
------------------

The engine numbers milliseconds from the last memory clear. The first accepted
correlation with ``corr_som`` high starts millisecond ``m = 0`` and every later
one starts ``m + 1``. Within a millisecond the correlations are cells 0 to
``N - 1`` in the order in which they are accepted.

Every cell must be visited once in every millisecond, or its windows fall out
of step. The engine therefore frames the stream:

- Correlations accepted after a memory clear and before the first ``corr_som``
  are dropped and counted as *before first flag*.
- When ``corr_som`` arrives before the millisecond in progress has ``N`` cells,
  the engine accepts that correlation and holds it inside, with ``corr_ready``
  low. It first processes each missing cell with ``I = Q = 0``, counts each
  such cell as *missing*, and runs a dump if one is due. It then processes the
  held correlation as cell 0 of the next millisecond. When no dump runs,
  ``corr_ready`` is high again in cycle ``P + 1``, ``P`` being the held
  correlation's processing cycle (see `Held scans`_), unless a taken
  configuration is waiting for its ``corr_som``.
- A correlation without ``corr_som`` after ``N`` cells of the millisecond in
  progress is accepted and dropped, and counted as *extra*.

The three counters are 8 bits wide and stop at 255. They are cleared by
``rst_n`` and when they are copied into the winner word at the start of each
scan. A winner word therefore counts the events since the previous scan or
reset, including the zero-filled cells of its own dump's millisecond. A memory
clear for a new configuration does not clear them.


Accumulation
------------

Each cell ``c`` has twenty complex partial sums ``P[c][k]`` and twenty unsigned
24-bit accumulators ``A[c][k]``, one of each for offset ``k`` = 0 to 19. A
memory clear sets all of them to zero. When cell ``c`` of millisecond ``m`` is
processed with the correlation ``(I, Q)``:

1. Every partial sum of the cell adds ``(I, Q)``.
2. Offset ``k = m mod 20`` closes. Its energy is
   ``E = (PI * PI + PQ * PQ) >> 4``, taken from the partial after the addition,
   and the partial then becomes zero.
3. If ``m < 20`` the energy is discarded, because that window began before the
   clear. Otherwise ``A[c][k]`` becomes ``E`` if offset ``k`` has its replace
   flag set, and ``min(A[c][k] + E, 2^24 - 1)`` if not.

Each scan sets the replace flag of every offset. An offset's flag is cleared
after cell ``N - 1`` of that offset's next closing millisecond. Scans do not
clear the accumulators, so the first window after a dump replaces the old
total.

Cells are processed in the order of the framed stream. A correlation held
while its millisecond's missing cells are zero-filled and a dump runs is
processed after that dump, so it sees the flags that the dump's scan set.

Partial sums are exact. A window holds at most 20 correlations, so a partial
stays within -640 to 620 and fits 11 bits. The largest energy of one window is
``(640 * 640 * 2) >> 4 = 51200``. An accumulator saturates after 328 windows of
full-scale input (``I = Q = -32``): 327 windows give 16,742,400 and 328 would
give 16,793,600, which is clamped to 16,777,215.


Dumps
-----

The ring sets the dump length ``D`` in 20 ms windows. The first dump after a
memory clear follows millisecond ``20 * (D + 1) - 1`` and later dumps follow
every ``20 * D`` milliseconds, so every offset closes exactly ``D`` counted
windows in every period. With ``D = 1`` the dumps follow milliseconds 39, 59,
79 and so on.

A dump starts when cell ``N - 1`` of its millisecond has been written into its
accumulators. ``corr_ready`` is low from the acceptance of that cell until the
scan ends. When that cell is zero-filled, ``corr_ready`` is low from the
acceptance of the ``corr_som`` that ended the short millisecond. Correlations offered meanwhile wait and are taken afterwards in
their order. The scan reads the ``N`` accumulator rows, one per cycle. When no
earlier result stream is still waiting, the first result word is offered, and
``corr_ready`` is high again, within ``N + 32`` cycles of the acceptance of the
last cell.

When a dump is due before the previous dump's winner word has been taken, the
scan waits for it, and ``corr_ready`` stays low until this scan has ended.
The first result word is then offered, and ``corr_ready`` is high again, within
``N + 32`` cycles of the cycle in which that winner word is taken.
Bit 37 of the winner word tells the host whether its scan waited (see
`Held scans`_).


Held scans
----------

From release 1.4, bit 37 of each winner word, ``waited``, is 1 when that
dump's scan waited for the previous dump's winner word, and 0 otherwise.
Releases up to 1.3 read 0 there. The rule, at the ports, counts cycles of
``clk``; a signal is *high in cycle t* when it is high at the rising edge that
ends cycle ``t``, and a word is *taken in cycle t* when ``res_valid`` and
``res_ready`` are both high in that cycle.

*Processing cycle.* The engine processes the cells of the framed stream one at
a time, in cycles ``P``. A correlation taken in cycle ``A`` is processed in
cycle ``A + 1``, or later when the cell processed before it, in cycle ``P'``,
is too close:

- with ``N`` of two or more, in ``P' + 4`` if ``A + 1 <= P' + 4``, and in
  ``P' + 8`` if ``A + 1`` is ``P' + 5``, ``P' + 6`` or ``P' + 7``;
- with ``N = 1``, in ``P' + 8`` if ``A + 1 < P' + 8``.

The zero-filled cells of a short millisecond are processed one after another
from the acceptance of the ``corr_som`` that ends it: the first as if that
``corr_som`` were a correlation taken in cycle ``A``, each later one four
cycles after the one before. No cell is processed during a memory clear or a
scan.

*Held correlation.* When cell ``N - 1`` of a dump's millisecond is
zero-filled, the ``corr_som`` correlation that ended the millisecond is held
through the scan. It is processed, as cell 0 of the next millisecond, one
cycle before ``res_valid`` first goes high with this dump's first offset word
(offset 0). With ``P`` the processing cycle of the dump's last cell and ``W``
the cycle in which the previous dump's winner word is taken, that is cycle
``P + N + 14`` when ``W <= P + 8`` or no dump has run since ``rst_n`` went
high, and cycle ``W + N + 6`` when ``W >= P + 9``, which is when the scan
waited. ``corr_ready`` goes high again in the same cycle as ``res_valid``,
unless a taken configuration is waiting for its ``corr_som``. With ``N = 1``
no millisecond can be short, so no correlation is held this way. The rule for
bit 37 is unchanged. This cycle only gives ``P`` for the held correlation,
which is cell 0 and so never the last cell of a dump, and the cells after it
are processed from it as above.

*The bit.* Let ``P`` be the processing cycle of the dump's last cell, cell
``N - 1`` of its millisecond, zero-filled or not. The scan may start in cycle
``P + 9``; the last cycle in which the previous dump's winner word can be
taken without holding it is ``P + 8``. ``waited`` is 1 when the previous
dump's winner word is taken in cycle ``P + 9`` or later, and 0 when it was
taken in cycle ``P + 8`` or earlier, or when no dump has run since ``rst_n``
went high. A memory clear for a new configuration does not end a held stream:
a dump after the clear whose scan waits for the winner word of a dump before
it reads 1. ``rst_n`` discards the stream, so the first dump after it reads 0.

The bound of ``N + 32`` cycles above is no test of a wait: a scan held for a
few cycles still meets it. Bits 39:38 stay 0, and offset words are unchanged
(their bit 37 is bit 5 of the sum).


Results
-------

Each dump sends 21 words: the offset words for offsets 0 to 19 in that order,
then the winner word. ``res_last`` is high with the winner word only.

.. list-table:: Offset word
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 63:32
     - sum
     - Sum of ``A[c][k]`` over the ``N`` cells
   * - 31:24
     - peak cell
     - Cell of the peak
   * - 23:0
     - peak
     - Largest ``A[c][k]`` over the ``N`` cells

A cell becomes the peak only with a strictly larger value, so on a tie the
lower cell is reported. When every accumulator of the offset is zero the word
reports cell 0 with a peak of zero. The sum is at most
``256 * (2^24 - 1) = 4,294,967,040``, below ``2^32``, so it never wraps and has
no clamp. With all 256 cells saturated it reads ``0xFFFFFF00``.

.. list-table:: Winner word
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Meaning
   * - 63:56
     - extra
     - Correlations dropped after ``N`` cells
   * - 55:48
     - missing
     - Cells processed with a zero correlation
   * - 47:40
     - before first flag
     - Correlations dropped before the first ``corr_som``
   * - 39:38
     -
     - Zero
   * - 37
     - waited
     - 1 when this dump's scan waited for the previous winner word (from
       release 1.4; see `Held scans`_)
   * - 36:32
     - offset
     - Winning offset, 0 to 19
   * - 31:24
     - cell
     - Peak cell of the winning offset
   * - 23:0
     - peak
     - Peak of the winning offset

The winning offset has the largest peak. On a tie the lower offset wins, so the
winner is the first largest accumulation in offset-major order.


Configuration ring
------------------

The ring is an 18-bit shift register on ``ring_clk`` with a shadow register
behind it. The shadow holds the configuration that the engine uses.

.. list-table:: Ring register
   :header-rows: 1
   :widths: 10 12 18 60

   * - Bits
     - Field
     - Default
     - Meaning
   * - 7:0
     - grid
     - 255
     - ``N - 1``, for a grid of ``N`` = 1 to 256 cells
   * - 17:8
     - dump
     - 1
     - ``D``, the dump length in 20 ms windows, 1 to 1023. Zero is taken as 1.

On a rising edge of ``ring_clk`` with ``ring_shift`` high the register moves
one place toward bit 0, taking ``ring_in`` into bit 17. ``ring_out`` is bit 0
of the shift register, with no stage of its own, so each ring adds 18 bits to a
chain. The host therefore sends bit 0 first, and the old contents leave on
``ring_out`` bit 0 first, which lets rings be chained.

On a rising edge with ``ring_update`` high the shadow takes the shift register
and the engine is told that the configuration has changed. The shadow takes
the value from before any shift on the same edge, and a shift and an update on
one edge both happen.

While ``ring_rst_n`` is low the shift register and ``ring_out`` are zero, the
shadow keeps its value, and ``ring_shift`` and ``ring_update`` are ignored. The ring controller releases ``ring_rst_n`` on
``ring_clk``, timed like ``ring_in``, and the ring has no release
synchronizer, so a shift or update on the first rising edge after the release
is taken. On that first edge the shadow takes the defaults (``N = 256``,
``D = 1``) and the ring tells the engine once that the configuration has
changed, so that the engine takes the defaults. If
``ring_update`` is high on that same edge the engine is still told once, and
takes the updated shadow.


Configuration in the engine
---------------------------

The engine takes the shadow value within 10 cycles of ``clk`` after each
``ring_clk`` edge at which it is told of a change. It also takes the shadow
once after every release of ``rst_n``, whatever happened in the ring before.
A taken value whose two fields equal those of the last value taken changes
nothing. A dump length of zero compares equal to one, so ``D = 0`` and ``D = 1``
written over each other change nothing. Any other taken value is a new
configuration and restarts the integration as below. Writing the last value
taken again therefore does not restart the engine, and neither does a ring
reset when the defaults were the last value taken. Release 1.0 compared the fields as
written, so there ``D = 0`` and ``D = 1`` differed, and writing one over the
other restarted the integration.

A taken configuration comes into force at once when no correlation has been
accepted since the last memory clear began, for example right after a reset.
There is then no second clear. Correlations dropped before the first
``corr_som`` leave the memories untouched, so when only such correlations have
been accepted the results are the same whether the configuration applies at
once or at the next ``corr_som``, and the engine may do either.

Otherwise it comes into force at the next correlation with ``corr_som`` high:

- The engine holds that correlation (``corr_ready`` low) and drops the period
  in progress. The cells still missing from its millisecond are not zero-filled
  and are not counted.
- It lets a scan in progress end, waits for its pipeline to drain and clears
  both memories. The clear writes the 512 rows one per cycle, so the
  correlation waits at least 512 cycles.
- It then takes the held correlation as cell 0 of millisecond ``m = 0`` under
  the new configuration.

While a taken configuration waits for its ``corr_som``, ``corr_ready`` rises
only in the cycle after a correlation without ``corr_som`` has been offered, so
that the ``corr_som`` correlation is never taken under the old configuration. A
sender that waits for ``corr_ready`` before it raises ``corr_valid`` therefore
stalls in that window. Such a sender is outside this specification, since a
sender holds valid without waiting for ready.

Correlations without ``corr_som`` that arrive between the taking and that
``corr_som`` belong to the old period. They are framed under the old
configuration, and their events are counted. A result stream in progress is
not affected by the change or its clear and completes.


Resets
------

Each clock domain has its own reset, and either can be asserted alone. No port
accepts a transfer while the logic behind it is in reset.

``rst_n`` is asserted asynchronously. ``corr_ready`` and ``res_valid`` go low
at once, every register on ``clk`` is reset, the result stream in progress is
lost and the event counters are cleared. The release passes through a
synchronizer. The engine then clears all 512 memory rows, one per cycle, takes
the shadow configuration and raises ``corr_ready`` between 512 and 600 cycles
after the release. A correlation offered in the first cycle after the release
waits until then. The ring keeps its contents, so after the reset the engine
runs on the ring's configuration, whatever number of updates came before.

``ring_rst_n`` is asserted asynchronously and acts as described for the ring.
The engine is not reset. It keeps its configuration until the first
``ring_clk`` edge after the release, then takes the defaults, which come into
force like any new configuration unless they were the last value taken. After either reset alone the two domains
agree on the configuration.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - The same cell in consecutive groups (``N = 1``)
     - One empty group is inserted, so each correlation sees the partials and
       accumulators written by the one before. The cell is taken once every
       eight cycles.
   * - A dump and incoming correlations
     - ``corr_ready`` is low from the last cell of the dump's millisecond until
       the scan ends. Waiting correlations are then taken in order and belong
       to the next period.
   * - A dump and an unfinished result stream
     - The scan waits until the winner word of the previous dump has been
       taken. No word is lost or reordered.
   * - A ``corr_som`` before ``N`` cells in the dump's millisecond
     - The missing cells are zero-filled and counted, the dump follows, and
       the held correlation is taken after the scan.
   * - A configuration update and a dump or scan
     - The scan ends with the old grid and its words are sent. The new
       configuration comes into force at the next ``corr_som`` after the scan.
   * - A new configuration and a short millisecond
     - The ``corr_som`` that brings the configuration into force ends the old
       period without zero fill, and no cell is counted as missing.
   * - A configuration update and a result stream
     - The stream completes unchanged. A dump under the new configuration
       waits for it as above.
   * - A configuration update and ``rst_n``
     - The engine takes the shadow after the release. An update during the
       reset or just after it leaves the latest shadow in force.
   * - A configuration update and ``ring_rst_n``
     - An update while ``ring_rst_n`` is low is ignored. An update on the first
       edge after the release copies the shift register (zero after the reset,
       so ``N = 1`` and ``D = 1``) and the engine takes it.
   * - Two updates on consecutive ``ring_clk`` edges
     - The engine takes each, so the second is in force.
