Run depth-02: the pixel path's depth on the merged head
=======================================================

Depth-02 measured the words waiting in the RTL against the model on the head with the row end hold (end-hold-01) and
the read order of frame-start-01, which had been measured apart. A scratch probe in the bench (not committed) sampled
the group FIFO's words (count and head) and both FIFOs (with the pixel FIFO's pointers) at every clk_core edge, and
counted beats that found the pixel FIFO full. The named cases ran at three clk_pix phases for each of two seeds, the
sweep at three phases with one seed. The model's figures are core_backlog at the core's rate and the sensor's backlog
that gen_cases.py prints.

=====================  ==========  ==========  ==========  ============  ============  ============
case                   core model  core group  core both   sensor model  sensor group  sensor both
=====================  ==========  ==========  ==========  ============  ============  ============
pitch_2                31          30          34          27            25            28
pitch_3                40          38          42          35            32            35
pitch_4                50          45          49          40            37            39 to 40
pitch_5                58          51          55          42            39            42
pitch_6                64          57          61          41            37 to 38      40
pitch_8                72          60          64          31            26            29
pitch_10               74          58          62          11            5             8
pitch_12               69          49          53          2             3             6
pitch_16               21          4           8           1             2 to 3        5 to 6
pads_close             59          56          60          31            27            30
frame_start_core_4     49          46          50
frame_start_core_2     28          27          31
frame_start_core_14    58          50          54
frame_start_core_9     73          63          67
inactive_peak                                              55            51            54
=====================  ==========  ==========  ==========  ============  ============  ============

The frame-start sweep (pitches 2 to 15, pads of 1 to 8 pixels narrower than the pitch, from pixels 0, 13, 45, 150, 301
and 600, 504 inputs at the core's rate) kept up in every pass with exact results. The RTL held at most 63 words in the
group FIFO (67 in both), and the model reached 74 in 49 inputs at pitches 9 and 10 and never more. The RTL's sweep
figures equal frame-start-01's, so the row end hold changed nothing there. No input lost a beat, every one ended with
sts_err 0x00 and exact results, and the bench passed 16 of 16 (row_cycles 512, result_latency 20).

CORE_WORDS 74 holds: at the core's rate the model counts 1 to 23 words more than the group FIFO over every input, and
where it counts 60 or more, at least 6 more than the group FIFO and 2 more than both FIFOs. SENSOR_WORDS 55 holds:
inactive_peak reaches 55 in the model and 51 in the RTL. The model counts fewer than the RTL's group FIFO only at the
sensor's rate (pitch_16, 1 against 3; pitch_12, 2 against 3), and fewer than both FIFOs by 1 to 3 words at the core's
rate at 52 RTL words or fewer (pitch_2, pitch_3, pads_close, frame_start_core_2 and _4, and 27 sweep inputs).

Not run, and weaknesses
-----------------------

- Coverage, mutants, gate-level simulation and layout were not run here (function-02 and trial-05).
- Where the model is at 72 to 74 words the RTL's group FIFO held 63 of its 65, with only the pixel FIFO behind it. The
  core's limit rests on the model counting more than the RTL.
- pads_close and the sweep run at the core's rate only in scratch code; no committed case marks pads_close's rows at
  the core's rate.
