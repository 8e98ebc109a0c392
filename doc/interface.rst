ACE interface
=============

ACE compares one 4,096-pixel swath of a backlit line sensor with the stencil's Gerber data. The host loads the polygon
edges and aperture records of each band of rows over the packet port. For every sensor row ACE draws the expected
aperture map from the edges, labels the lit pixels into blobs, and for every blob that closes it sends one 128-bit
result on the result port. This note gives everything that can be seen at the ports, fully enough to verify the block
from. The internal design is in the ACE plan.

Ports
-----

All ports are scalars or packed vectors. Inputs are sampled and outputs are driven by registers next to the pins,
except res_ready, which feeds the result port's pop logic.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Description
   * - clk_core
     - in
     -
     - Core clock, 115 MHz (8.695 ns)
   * - rst_core_n
     - in
     - async
     - Core reset, active low
   * - clk_pix
     - in
     -
     - Pixel clock from the sensor receiver, 80 MHz (12.5 ns), asynchronous to clk_core
   * - rst_pix_n
     - in
     - async
     - Pixel reset, active low
   * - pix_valid
     - in
     - clk_pix
     - A pixel beat is present. There is no ready: a beat is taken or dropped in its own cycle
   * - pix_sof
     - in
     - clk_pix
     - The beat is the first of a frame (it also starts a row)
   * - pix_sol
     - in
     - clk_pix
     - The beat is the first of a row
   * - pix_data[63:0]
     - in
     - clk_pix
     - Eight 8-bit pixels. Bits [8i+7:8i] hold pixel 8k+i of beat k of the row
   * - pkt_valid, pkt_last, pkt_data[63:0]
     - in
     - clk_core
     - Packet words from the host. pkt_last marks the final word of a packet
   * - pkt_ready
     - out
     - clk_core
     - A word is transferred in a cycle with pkt_valid and pkt_ready both high
   * - res_valid, res_last, res_data[63:0]
     - out
     - clk_core
     - Result beats. res_last marks the second beat of a record
   * - res_ready
     - in
     - clk_core
     - A beat is transferred in a cycle with res_valid and res_ready both high
   * - sts_row[15:0]
     - out
     - clk_core
     - Rows finished by the core since the core reset (Status), wrapping at 65,536
   * - sts_busy
     - out
     - clk_core
     - Work is in progress (see Status)
   * - sts_err[7:0]
     - out
     - clk_core
     - Sticky error flags and the reload request (see Status)
   * - test_mode, scan_en
     - in
     - static
     - Both 0 in functional operation. test_mode forces every clock gate open and bypasses the reset synchronizers
   * - scan_in[31:0], scan_out[31:0]
     - in, out
     - chain's clock
     - Scan chains, used in shift mode only

Both valid/ready ports follow the usual rules. Once valid is high it stays high, with the data unchanged, until the
transfer. Ready may rise and fall in any cycle and never waits for valid.

Packets
-------

A packet is one header word followed by zero or more data words, and its last word has pkt_last set. The header's
type is in bits [63:60]. Bits not named below are reserved and must be zero, and ACE ignores them.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Header fields
     - Data words
   * - 1
     - Register write
     - address [55:48], data [31:0]
     - none
   * - 2
     - Edge records
     - first record index [8:0]
     - one edge record each, to consecutive indices
   * - 3
     - Aperture records
     - first aperture number [8:0]
     - one aperture record each, to consecutive numbers
   * - 4
     - Band start
     - rows minus one [9:0], record count [25:16]
     - none
   * - 5
     - Restart
     - none
     - none

Packets are carried out in the order received. A packet is malformed, and sets the malformed-packet error, when its
type is not listed, when a register write, band start or Restart has data words, when an edge or aperture packet has
no data word, when a data word would go to an index above 511, or when a register write names an unlisted address or
a band start has a record count above 512. ACE then drops the rest of that packet, up to its last word, but keeps every
write that came before the fault. A register write or band start whose header lacks pkt_last is not carried out.

A word that must wait, and the word behind it, are held in order in the packet receiver's two-word input buffer, and
pkt_ready falls only when both entries are full. The header of an edge packet is taken before its first data word
waits.

A Restart packet is one header word with pkt_last set. It marks a packet boundary for the packet receiver after a
reset (see Resets). Taken in normal operation it does nothing.

Edge records
~~~~~~~~~~~~

A band has up to 512 edge records, with indices 0 to record count minus one. The host deals them to two banks: index i
goes to bank i mod 2, at address i div 2. Within each bank the records must be in sweep order, so on every row the
pixel x of the active records does not decrease with the index. A crossing that breaks this order is sorted
correctly while it is within reach of the sorter, and may otherwise become a late crossing.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [19:0]
     - x
     - Edge x on the record's first row, unsigned 12.8 pixels
   * - [33:20]
     - slope
     - Change of x per row, signed 5.8 pixels
   * - [43:34]
     - first row
     - First band row on which the edge is active
   * - [53:44]
     - last row
     - Last band row on which the edge is active
   * - [54]
     - closing
     - 0 for an opening edge (the aperture starts at it), 1 for a closing edge
   * - [63:55]
     - aperture
     - Aperture number, 1 to 511

On band row y (0 for the band's first row), a record with first row <= y <= last row is active. It gives a crossing
at pixel px = x[19:8] with its closing bit and aperture number, and its x is then replaced by x + slope, clamped to
0 and 0xFFFFF. Inactive records are left unchanged.

Each bank is read by its own stepper lane, one record per clk_core cycle. On the band's first row a lane reads every
record of its bank, and on a later row y the records from the first to the last whose last row is at least y. A
record read on a row on which it is not active gives no crossing, and the fill cannot pass a pixel until both lanes
have given their crossings up to it. Between two consecutive crossings of one bank, the lane may therefore read at
most K = 32 inactive records. The count runs across row ends and on into the next band. Records that a lane reads
on a row before its first crossing of that row are not counted when the bank gave no crossing on the row before, or
when the row is the first of the first band after a reload request, because the lane then reads them a full row
ahead of the fill. The host meets this rule by cutting shorter bands. A band that breaks it can lose pixel beats,
and every lost beat sets the FIFO overflow error.

Edge records are written into the half of the edge memory that no band uses. A band start makes that half the
band's, and the load half changes only then, so a load that a band's end splits lands in one half. Edge record words
that arrive while a band start is pending wait (Packets) until the pending band becomes active, so they never reach a
band that is in use.

Band start
~~~~~~~~~~

A band start gives the band's rows (1 to 1,024, sent minus one) and its record count (0 to 512). With no band active
it starts at once. With a band active it is pending, and starts when the fill has finished the last row of the active
band, so consecutive bands follow with no gap. A second band start while one is pending waits (Packets).

The host must transfer the first band start after a reload request at least one sensor row (6.4 us, 736 clk_core
cycles) before the pix_sof beat that follows it, because the stepper starts that band's first row only at the band
start. After a reload request (see Resets) the band's first row is matched to the sensor row that starts with the first
pix_sof beat taken while a band is active. From then on, sensor rows and band rows follow one for one, through every
band start that was sent in time, and across frame starts.

Aperture records
~~~~~~~~~~~~~~~~

Aperture numbers 1 to 511 name records in the aperture memory for the whole frame. Number 0 means no aperture. A
record written to number 0 is stored and never read. An aperture keeps one number in every band in which it has
edges, and two apertures of one frame never share a number, so a frame holds at most 511 apertures. The record of
an aperture must be written before the band start of the first band in which the aperture has edges.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - area
     - Expected area in pixels
   * - [31:16]
     - centroid x
     - Expected centroid x, unsigned 12.4 pixels
   * - [51:32]
     - centroid y
     - Expected centroid y in frame rows, unsigned 16.4
   * - [63:52]
     - reserved
     -

The result of a closing blob reads the record of its first aperture. The read is made when the core starts to form
the result, which can be any time after the blob closes, because a result waits while res_ready holds back the
results before it. A number can therefore be given to a new aperture, and its record rewritten, only after
sts_busy has been seen low after the last row of the frame that used it. sts_busy is then low only when every blob
has closed and every result has left, so every read of the old record has been made. A record rewritten earlier
can give a result that uses the new record.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0x00
     - THRESHOLD
     - [7:0]
     - 0x80
     - A pixel is lit when its value is at least THRESHOLD
   * - 0x01
     - ERR_CLEAR
     - [6:0]
     - write only
     - Each bit written as 1 clears that sticky error in sts_err

Data bits above a register's own bits are ignored.

Each row is thresholded with the value that THRESHOLD holds when the row's first beat enters the group FIFO, and
keeps it to its end. While the core keeps up (Pixel path), a register write whose packet word is transferred at most
21 ns after the clk_pix edge at which a row's first beat is sampled applies to that row, and a write transferred more
than 39 ns after it applies from the next row. Under a backlog the row's first beat waits in the pixel FIFO, so the
row can take a value written after that beat. Registers keep their values through a pixel reset.

Expected aperture map
---------------------

For every sensor row the core draws the expected aperture number E(p) of each pixel p from 0 to 4,095, from the
crossings of the matching band row. The crossings are applied in order of pixel x. The state is a winding count
(0 to 15) and a current aperture number, both 0 at the start of the row.

- An opening crossing adds one to the count (holding at 15) and makes its aperture the current one.
- A closing crossing takes one from the count (holding at 0). When the count reaches 0 the current aperture becomes 0.

E(p) is 0 if any crossing at pixel p leaves the count at 0. Otherwise E(p) is the current aperture after all
crossings at pixels up to p if the count is above 0, and 0 if it is not. An aperture therefore covers the pixels from
its opening crossing's pixel up to the pixel before its closing crossing's pixel. A pixel on which one aperture closes
and another opens is a web pixel.

At one pixel the opening crossings are applied before the closing crossings, whatever their banks and indices. A
web pixel therefore has the opening aperture's number. The host must not send two opening crossings on one pixel,
because they mean overlapping apertures. Closing crossings on one pixel give the same map in any order.

Pixel path
----------

A row is 512 beats. Its first beat has pix_sol set, and the first beat of a frame has pix_sof set (pix_sof alone also
starts a row). The frame row y counts from 0 at pix_sof and wraps at 65,536. clk_pix may stop between frames from
the second clk_pix edge after the one that samples the last beat, which is written into the pixel FIFO one edge
later. It must run through every reset pulse.

A lit pixel is one with a value of at least THRESHOLD. A run is a maximal span of lit pixels in a row. Two runs on
consecutive rows of one frame are connected when their x ranges share at least one column. A blob is a set of runs
joined by connections, so blobs are 4-connected groups of lit pixels within a frame.

Each blob has these features:

- area: lit pixels, holding at 65,535 (a blob of more than 65,535 pixels carries the overflow mark, and its other features and the
  result's ratio and offsets are not meaningful)
- x sum and y sum: sums of the pixels' x and frame row y
- overlap: lit pixels whose E(p) is not 0
- first and second aperture: the smallest and the second smallest distinct non-zero E(p) over the blob's pixels
  (0 where there is none), and a flag for a third distinct one

A blob closes at the end of the first row of its frame that has no run connected to it. The blobs of a frame's last
row close at the end of the next frame's first row. A blob stays open while no further row arrives.

Beats cross into clk_core through the pixel FIFO (8 beats) and wait, thresholded, in the group FIFO (59 words and a
head). A stretch of up to 256 groups without row flags that are all unlit, or all fully lit, takes one word, and so
does a pair of groups without row flags whose second adds no run boundary, or a double of two groups without row flags
whose second is partly lit. The core keeps up with the sensor while the backlog of the model below stays within the
limits that follow it. The reference model holds this model (pixel_backlog in model/ace_model.py), and every test case
is written against it.

- Groups of eight pixels arrive 1.4375 clk_core cycles apart at the sensor's rate (one beat every 12.5 ns), or one a
  cycle at the core's rate.
- The fill draws each group's expected map once both stepper lanes have given their crossings up to it, at most 16
  groups ahead of run_cut. It draws one group a cycle, two that hold at most four crossings together, or four that
  hold none, and at most four crossings a cycle.
- run_cut takes the groups in order, one a cycle. It takes the first two groups of one word in one cycle when the
  second is unlit, or fully lit with no crossing found by the fill, and the first four groups of an unlit stretch in
  one cycle. The two groups of a double go one a cycle. It takes groups only once the fill has drawn all of them, and
  while at most 8 records are on their way to the feature port, counting the records of the groups taken, the row end
  included.
- Each record costs the labeler one step for its run and one for each join, and each row-above run that no run
  touches costs one step for its pass. A run counts in the group of its last pixel, a join in the group of the last
  pixel of the row-above run that it joins, and a pass in the group after the last pixel of the run passed, or in the
  next run's first group if that comes sooner.
- The feature port takes 1 cycle for a NEW and 2 for an ADD or MERGE to a record that the accumulator does not hold
  (the record of the previous command's label is held).
- The row end takes a labeler step and no port cycle. From the cycle after it, the record of each blob that it closes
  is read, each 4 cycles after the port took the one before and behind the reads of earlier row ends. A read that is
  due when the port would start a later command goes first and takes 1 port cycle, or 3 right after a NEW.
- The words waiting are the groups that have arrived and are not taken, with every stretch of up to 256 unlit, or
  fully lit, groups without row flags counted as one word, and the group in the head as a word of its own. A group
  that arrives behind a stored word of one group without row flags joins it as a pair when it is unlit and the word
  partly or fully lit, or when it is fully lit and the word partly lit with its pixel 7 lit. Otherwise a partly lit
  group without row flags joins such a word as a double. A double splits when the group after it would make a pair
  with its second group: its first group stays a word of its own and its second makes the pair.

The core keeps up with the sensor while the words waiting never exceed 28, a read of 32 inactive edge records (Edge
records) included, and with beats at the core's rate it takes 512 cycles a row over consecutive rows while the words
waiting never exceed 61. The sensor's limit is the most that inactive_peak reaches before its labels run out, where
the RTL holds 26 words. The core's limit is the most that the model reaches over rows lit across a dense stretch of
openings and partly lit behind it (10_20 and keep_up from x0 = 0), where the RTL's group FIFO holds at most 51 words
with its head (run stretch-01). The pitch cases and the pads rows reach at most 39 words in the model at the core's
rate.

Rows of at most 128 openings at any pitch from 2 to 16 pixels, in consecutive rows and across a frame start, keep up
at both rates (the pitch cases), and so do rows lit from end to end over them (lit_fine_pitch). A lit row over a dense
stretch of openings waits there for the fill, about 80 cycles for 128 one-pixel openings at a 2-pixel pitch, and the
group FIFO holds the groups that arrive meanwhile, two partly lit groups to a word. run_cut makes the wait up behind
the stretch in pairs and in unlit groups four at a time. Such rows keep up at the core's rate whether the groups
behind the stretch are fully lit or partly lit two in a row, while the port cycles of their runs fit in what the wait
leaves of the row, as for 127 runs of 4 to 16 pixels at pitches of 10 to 32 pixels (make stretch-rows and the
core_rate run). A row whose ADDs need more, such as 225 runs of 8 pixels at a 16-pixel pitch (450 port cycles),
exceeds the core's limit in the model. Where the reads of a closing row end meet a row of ADDs the core holds fewer
words than the model, which lets every read go first (Result back-pressure). Beyond the rule the pixel FIFO can
overflow. The pixel path never stalls the sensor. A beat that finds the pixel FIFO full is dropped, which sets the
FIFO overflow error, and the row it belongs to is completed as described under Errors.

Results
-------

Each closing blob gives one record of two beats. Beat 0 has res_last low and beat 1 has res_last high.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
     - Value
   * - 0
     - [8:0]
     - first aperture
     - Smallest non-zero aperture number the blob overlaps, 0 if none
   * - 0
     - [17:9]
     - second aperture
     - Second smallest distinct one, 0 if none
   * - 0
     - [18]
     - third seen
     - The blob overlaps a third distinct aperture
   * - 0
     - [19]
     - overflow
     - The area held at 65,535, or a run was dropped from labeling in a row of the blob or in the row above or
       below one, within the frame (Errors)
   * - 0
     - [20]
     - bridge
     - Reserved, 0
   * - 0
     - [22:21]
     - aperture count
     - Reserved, 0
   * - 0
     - [23]
     - reserved
     - 0
   * - 0
     - [39:24]
     - area
     - Lit pixels, holding at 65,535
   * - 0
     - [55:40]
     - area ratio
     - floor(256 x overlap / expected area), unsigned 8.8, holding at 0xFFFF
   * - 0
     - [63:56]
     - reserved
     - 0
   * - 1
     - [15:0]
     - centroid x
     - cx = floor(16 x x sum / area), unsigned 12.4
   * - 1
     - [31:16]
     - offset x
     - cx minus the aperture's centroid x, signed 11.4, holding at -32,768 and 32,767
   * - 1
     - [47:32]
     - offset y
     - cy minus the aperture's centroid y, signed 11.4, holding at the same limits, where cy = floor(16 x y sum / area)
       is unsigned 16.4
   * - 1
     - [63:48]
     - last row
     - Frame row y of the blob's last row

The expected area and centroids come from the record of the first aperture. An expected area of 0 gives a ratio of
0xFFFF. A blob with no aperture has a ratio and both offsets of 0.

The order of results is free, and the host matches them by their fields. A lone result (no other blob closing or
waiting) with res_ready held high leaves within 24 clk_core cycles: its second beat is transferred at most 24 cycles
after the sts_row update for the row that closes the blob. The update comes only once the row's work is done
(Status), so this holds whatever the closing row holds. The record of a blob that closes alone can be read before
the update, and in the testbench every lone result leaves within 10 cycles of it.

Result back-pressure
~~~~~~~~~~~~~~~~~~~~

While res_ready is low, closed blobs wait and keep their labels. The core has 256 labels. Labels are held by open
blobs, by closed blobs until their record is read, and by labels that lost a merge until the end of the row after the
one in which they lost. With res_ready high, the core reads the records of the blobs that a row end closes from the
cycle after that row end, one every 4 clk_core cycles (later while the labeler looks up the closing row's runs for
the next row, up to 6 behind a stream of NEW commands, and up to 11 behind a stream of ADD and MERGE commands, which
a read waits for while the record before it is in work) and behind the closes of earlier row ends, and frees each
label as its record is read. Labels can therefore also run out with res_ready
high, when a row end closes many blobs and the rows right after it open many new ones before the closed labels come
back, faster than the free labels and those that come back one every 4 cycles cover them. Rows of 128 pads one row
high with a blank row between them keep their labels at the sensor's rate and at the core's rate, and so does a frame
start that follows a row end closing 128 pads while the frame's last row holds 128 more, with the pads starting the
row, at pitches of 2 to 15 pixels. With B open blobs and C blobs closing per row, res_ready may stay low for about
(256 - 2B) / C rows before labels run out. The pixel path never waits for this, so runs that then find no label are
dropped as described under Errors.

With res_ready held high, the results leave at the pace at which their records are read. Where the closing row and
the rows after it hold no runs, the second beat of each result of that row end is therefore transferred at most 4
cycles after the second beat of the one before.

Status
------

sts_row counts the rows that the core has finished since the core reset. It changes once per row, in row order,
when the labeler has applied the row's end and the feature memory has carried out every update that the labeler sent
ahead of it. With clk_pix at 80 MHz or faster that is 14 to 18 clk_core cycles after the clk_pix edge at which the
row's last beat is sampled at the port, for a row that the model of Pixel path does not hold. The model holds a row
when its last take finds a record on its way to the feature port, the labeler or the port at work, or reads of
blobs closed at an earlier row end not yet done, and when the row's last two groups are not both unlit. A held row,
or one with words waiting in the model just before its last beat, can be counted later, by as much as the labeler
and the feature port have left of it (up to 270 cycles in the 2-pixel pitch case at the core's rate). A row whose
end was not yet counted when a pixel reset arrives is not counted.

sts_busy is high while a band is active or pending, a blob is open, a result has not left, or the pixel FIFO or the
group FIFO holds a beat.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - FIFO overflow
     - A pixel beat was dropped because the pixel FIFO was full
   * - 1
     - row length
     - A row did not have exactly 512 beats, the beats lost to a FIFO overflow counted as missing, so an overflow
       sets bits 0 and 1
   * - 2
     - sorter overflow
     - The crossing sorter was full and stuck, and its head was retired anyway
   * - 3
     - late crossing
     - A crossing arrived after the fill had passed its pixel
   * - 4
     - late band
     - A row started with no band to give its expected map
   * - 5
     - malformed packet
     - A packet broke the rules under Packets
   * - 6
     - label overflow
     - A run was dropped from labeling because no label was free or its row already held 256 runs
   * - 7
     - reload request
     - Not sticky. Set by either reset and by a late band, cleared when the core takes a pix_sof beat while a band is
       active

Bits 0 to 6 are sticky. They are cleared by ERR_CLEAR and by the core reset, and are kept through a pixel reset. An
error raised in the cycle of an ERR_CLEAR write stays set.

Errors
------

- FIFO overflow. The dropped beat is lost and the next beat written carries a mark of the loss. The row's beats are
  counted as for a short row. A dropped beat that carried pix_sol or pix_sof takes its row start with it, so the
  beats of that row complete the row before it, if that row was short, or are dropped as beats after the 512th.
  sts_row then counts one row less, and the band's rows stay one row behind the sensor's until the next reload.
- Row length. A row that ends (at pix_sol or pix_sof) with fewer than 512 beats is completed as if the missing beats
  were unlit. Beats after the 512th and before the next row start are dropped.
- Sorter overflow. The sorter's head crossing is retired although a crossing below it may still arrive, which can
  give a late crossing.
- Late crossing. The crossing is applied at the first pixel of the group that the fill is working on.
- Late band. The row is dropped, with every beat up to the next frame start, as for a reload.
- Malformed packet. See Packets.
- Label overflow. The run's pixels are not counted in any blob. Every blob that has a run in the row of the dropped
  run, or in the row above or below it within the frame, carries the overflow mark. Blobs that the dropped run would
  have joined can come out as separate results.

Resets
------

rst_core_n belongs to clk_core and rst_pix_n to clk_pix. Each reset is asserted asynchronously in its own domain, so
every flop of that domain is reset together, and each is released there through a synchronizer. Each reset also
reaches the other domain through a two-flop synchronizer, for its assertion as well as its release, and acts there
at that domain's clock edges. A reset of one domain alone therefore changes nothing in the other domain before an
edge of the other domain's clock, and no port takes a transfer while the logic behind it is in reset.

Each reset must be held low for at least 50 ns, with both clocks running for the whole pulse. The table counts the
edges of each clock from the change at the reset pin, which reaches the synchronizers within 8 ns. The later figure
applies when the first synchronizer stage resolves late.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
     - Starts
     - Ends
   * - rst_core_n
     - pkt_ready and res_valid low, every clk_core register at its reset value
     - at the assertion
     - 3 clk_core cycles after the release
   * - rst_core_n
     - pixel input drops beats, pixel FIFO write side empty
     - clk_pix edge 2 or 3 after the assertion
     - a beat is taken again from clk_pix edge 3 or 4 after the release
   * - rst_pix_n
     - pixel input drops beats, every clk_pix register at its reset value
     - at the assertion
     - 3 clk_pix cycles after the release
   * - rst_pix_n
     - pkt_ready low, core path state cleared, pixel FIFO read side and group FIFO empty
     - clk_core edge 2 or 3 after the assertion; pkt_ready falls at edge 3 or 4, which is the last edge at which a
       word is accepted, and the words held then are carried out or dropped by edge 4 or 5
     - clk_core edge 2 or 3 after the release, pkt_ready high from edge 3 or 4

The 50 ns minimum covers the other domain's synchronizer. Under a core reset alone the pixel side is cleared at
most 8 + 3 x 12.5 = 45.5 ns after the assertion. Under a pixel reset alone the core path is cleared at most
8 + 3 x 8.695 = 34.1 ns after it.

- Core reset (rst_core_n). Every core register returns to its reset value, including the registers, the sticky
  errors, sts_row, the band state, the labels and the result FIFO. The reload request is set.
- Pixel reset (rst_pix_n). The core abandons the row in progress, discards the band state, every open blob and every
  closed blob whose result is not yet formed, and sets the reload request, because the edge records were stepped in place and the rows no longer line up. A packet
  in progress is lost, except its register writes (below). The registers, the sticky errors, sts_row and results already formed (including a record
  whose first beat has left) are kept.
- Either reset empties the pixel FIFO on both sides and the group FIFO, and neither FIFO passes a word that was
  written before the reset or not written at all.

Under a pixel reset alone, pkt_ready falls at a clk_core edge. Every word that the host saw accepted (pkt_valid and
pkt_ready high at a clk_core edge) is taken by the core. The register writes among the words held in the input buffer
(Packets) are carried out in order, and edge, aperture and band-start words held there are dropped with the packet in
progress. Under a core reset pkt_ready falls at the assertion,
and the words in flight are lost with the rest of the core state.

**Packets after a reset.** The host DMA can still be delivering the rest of a packet that the reset cut, and further
packets queued behind it. From the release of either reset the packet receiver therefore drops every word up to and
including the first word with pkt_last, and then drops whole packets until it takes a Restart packet (a single word
with pkt_last and type 5). Dropped words set no error and are not carried out, and pkt_ready stays high for
them as in normal flow control. After a reset the host sends two Restart packets, then its register writes,
edge and aperture records and band start. The first Restart is dropped when no cut packet remains, and the second is
then taken. When the tail of a cut packet remains, it ends the first drop phase, the first Restart is taken and the
second does nothing.

While the reload request is set, the core drops every pixel beat. It takes beats again from the first pix_sof beat
that it sees while a band is active, so after a reset the host loads a band, sends its band start and then starts a
frame. The edge and aperture memories are not cleared by a reset. A reset that is asserted during a memory access
can still corrupt the word being accessed, because the macros have no reset, so after either reset the host loads
the edge records of the band and the aperture records that later results will read again.

Shared resources
----------------

- Edge memory. Band loads write one half while the stepper reads and writes back the other, so the two never meet.
  Loads wait for the write port in cycles in which the stepper writes back.
- Aperture memory. Reads for closing blobs have priority over packet writes. An aperture packet word waits
  (Packets) while a read is made. Results read the record as described under Aperture records.
- Feature and equivalence memories. Merges and updates are made in the order of the runs. A result reads its blob's
  record after every update of that blob, so merges are never seen half done.
- Result port. Records leave whole. Beat 1 follows beat 0 of the same record.
