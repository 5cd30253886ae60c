Lapwing interface
=================

The design splits into the ASIC core ``lw_core``, which runs on ``clk_core``
alone, and the FPGA shell around it. The shell holds capture, the SDRAM
controller with its five-port arbiter, the replay and patch engines on the
memory side, every asynchronous FIFO and toggle synchronizer, the host bridge
and trace capture. Every crossing between the core and another clock is in the
shell, so the ports of ``lw_core`` are plain valid/ready streams and pulses on
``clk_core``. The host reaches registers, SDRAM, results and trace through
packets on the USB FIFO link.

What is defined here is meant to be enough to build a testbench from. The
results themselves (keypoints, descriptors, matches) are defined in the
specification and the three-slot frame protocol in Frame-slot handoff. Pin
sites are in the pin and bank plan, and clocks and resets in the clock and
reset plan.

Conventions
-----------

A stream transfers a word on a rising edge of its clock where valid and ready
are both high. Valid never waits for ready, and the payload is stable while
valid is high and ready is low. The exceptions are the slot request and
patch request ports, where the core withdraws a read, release or patch request
not yet taken when the memory domain enters reset. A pulse is high for exactly one cycle. Camera
0 is the left camera and camera 1 the right one. Multi-byte values on the host
link and in SDRAM are little-endian, and a 32-bit word carries pixel or byte
``i`` of a group of four in bits ``8i+7 .. 8i``. Counters are 32 bits wide
unless a field says otherwise, wrap at their width and are cleared only by the
reset of their own domain. Reserved bits read as zero and are ignored on
write.


Top-level pins
--------------

The clock domain column names the clock that launches an output or samples an
input. The sites are in the pin and bank plan and in
``constraints/pins.csv``, from which ``constraints/lapwing.lpf`` is generated.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - I/O standard
     - Bank
     - Domain
     - Function
   * - ``cam_l_pclk``
     - in
     - 1
     - LVCMOS18
     - 7
     - is ``clk_pix_l``
     - left pixel clock, up to 74.25 MHz
   * - ``cam_l_data``
     - in
     - 10
     - LVCMOS18
     - 7
     - ``clk_pix_l``
     - left pixel data, bits 9:2 are used as the 8-bit pixel
   * - ``cam_l_fv``, ``cam_l_lv``
     - in
     - 1 each
     - LVCMOS18
     - 7
     - ``clk_pix_l``
     - left frame valid and line valid, active high
   * - ``cam_l_trigger``
     - out
     - 1
     - LVCMOS18
     - 7
     - ``clk_core``
     - left exposure trigger, active high
   * - ``cam_l_reset_n``
     - out
     - 1
     - LVCMOS18
     - 7
     - ``clk_usb``
     - left sensor reset, from ``SENSOR_CONTROL``
   * - ``cam_l_scl``, ``cam_l_sda``
     - inout
     - 1 each
     - LVCMOS18, open drain
     - 7
     - ``clk_usb``
     - left sensor I²C, bit-banged through ``SENSOR_CONTROL``
   * - ``cam_r_*``
     - as left
     - as left
     - LVCMOS18
     - 6
     - ``clk_pix_r``, ``clk_core``, ``clk_usb``
     - right sensor, same ports as the left one
   * - ``imu_sync``
     - in
     - 1
     - LVCMOS18
     - 6
     - asynchronous
     - inertial-sensor sync pulse, rising edge counts; high and low for at
       least 40 ns each, because the core samples it once per 20 ns cycle
       and a shorter level can pass unseen
   * - ``osc_clk``
     - in
     - 1
     - LVCMOS33
     - 2
     - is ``clk_osc``
     - 25 MHz oscillator, PLL reference
   * - ``sdram_clk``
     - out
     - 1
     - LVCMOS33
     - 2
     - ``clk_sdram``
     - SDRAM clock from ``ODDRX1F`` with D0 = 1 and D1 = 0, clocked by the
       PLL's ``clk_sdram`` output (133.33 MHz, 157.5° after ``clk_mem``), so
       that it rises between the edges that launch the command
   * - ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``,
       ``sdram_we_n``
     - out
     - 1 each
     - LVCMOS33
     - 2
     - ``clk_mem``
     - SDRAM command
   * - ``sdram_ba``
     - out
     - 2
     - LVCMOS33
     - 2
     - ``clk_mem``
     - SDRAM bank address
   * - ``sdram_a``
     - out
     - 13
     - LVCMOS33
     - 2
     - ``clk_mem``
     - SDRAM row and column address
   * - ``sdram_dqm``
     - out
     - 4
     - LVCMOS33
     - 3
     - ``clk_mem``
     - SDRAM byte masks, one per lane of ``sdram_dq``
   * - ``sdram_dq``
     - inout
     - 32
     - LVCMOS33
     - 3
     - ``clk_mem`` (``clk_mem_rd`` is ``clk_mem``)
     - SDRAM data. The output, enable and capture registers are in the I/O
       cell.
   * - ``usb_clkout``
     - in
     - 1
     - LVCMOS33
     - 1
     - is ``clk_usb``
     - 60 MHz clock from the USB FIFO bridge
   * - ``usb_d``
     - inout
     - 8
     - LVCMOS33
     - 1
     - ``clk_usb``
     - FIFO data
   * - ``usb_rxf_n``, ``usb_txe_n``
     - in
     - 1 each
     - LVCMOS33
     - 1
     - ``clk_usb``
     - receive data available, transmit space available
   * - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``, ``usb_siwu_n``
     - out
     - 1 each
     - LVCMOS33
     - 1
     - ``clk_usb``
     - read strobe, write strobe, data output enable, send immediate
   * - ``board_reset_n``
     - in
     - 1
     - LVCMOS33
     - 0
     - asynchronous
     - board reset, resets every domain; low for at least 30 ns, since the
       memory domain samples it in ``clk_mem`` through a two-flop
       synchronizer
   * - ``led``
     - out
     - 4
     - LVCMOS33
     - 0
     - ``clk_core``
     - status lights, below

That is 113 pins. The front ends sample data, FV and LV in the I/O registers
on the rising edge of the pixel clock. We assume a sensor mode that launches
them on the falling edge. The LEDs show PLL lock (``led[0]``, straight from the PLL), left and right camera
present (``led[1]``, ``led[2]``, the inverse of ``camera_lost``) and a toggle
at every admitted pair (``led[3]``). While ``clk_usb`` is in reset,
``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n`` and ``usb_siwu_n`` are high and
``usb_d`` is not driven. The trigger outputs are low while the core is in
reset. The sensor I²C pins are driven low or released, never driven high.


Core ports
----------

Every port of ``lw_core`` is synchronous to ``clk`` (``clk_core``, 50 MHz)
except ``rst_n`` and ``imu_sync``. The register block inside runs on the clock
divided by two through ``lw_clock_divider``, and its boundary logic uses the
divider's ``phase``. The register port below is still an ordinary
``clk_core`` port.

Clock, reset and status
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clk``
     - in
     - 1
     - ``clk_core``
   * - ``rst_n``
     - in
     - 1
     - core reset, asserted asynchronously, released synchronously by the shell
   * - ``test_enable``
     - in
     - 1
     - test enable of the clock gates, tied low in the FPGA
   * - ``domain_in_reset``
     - in
     - 5
     - high while a domain is in reset, synchronized to ``clk_core``: [0]
       ``clk_mem``, [1] ``clk_mem_rd``, [2] ``clk_pix_l``, [3] ``clk_pix_r``,
       [4] ``clk_usb``
   * - ``soft_reset_request``
     - out
     - 6
     - pulse when a ``CONTROL`` write sets a soft-reset bit: [0] core, [1]
       mem, [2] mem read capture, [3] left pixel, [4] right pixel, [5] USB
   * - ``register_phase``
     - out
     - 1
     - the divider's ``phase``, for testbench monitors only
   * - ``camera_lost``
     - out
     - 2
     - level per camera. While it is high the shell holds that camera's front end in
       reset, except its monitor toggle
   * - ``pair_admitted``
     - out
     - 1
     - pulse in the cycle after the lock grant of a pair is taken

The shell asserts the target domain's reset at once and holds it for at least
16 cycles of that domain's own clock. The logic that does this for the core is
not cleared by the core reset, which lets ``soft_reset_request[0]`` reset
``lw_core`` itself cleanly.

Register bus
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Function
   * - ``reg_req_valid``, ``reg_req_ready``
     - in, out
     - 1 each
     - request handshake
   * - ``reg_req_write``
     - in
     - 1
     - 1 for a write
   * - ``reg_req_address``
     - in
     - 10
     - byte offset within the core window, bits 1:0 are zero
   * - ``reg_req_write_data``
     - in
     - 32
     - write data
   * - ``reg_rsp_valid``
     - out
     - 1
     - pulse, one per request, in request order
   * - ``reg_rsp_read_data``
     - out
     - 32
     - read data with ``reg_rsp_valid``, zero for a write

At most one request is outstanding. ``reg_req_ready`` is low from the cycle
after a request is taken until its response pulse, and the response comes at
most 8 cycles after the request was taken. A write takes effect on the
divided-clock edge at which the register block samples it, which is before
the response pulse. The response has no ready signal, because the shell keeps
room for the one response it can be owed. A read of an unmapped offset in the
core window returns zero and a write to one is ignored.

Frame timer, sensors and timestamps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Function
   * - ``trigger``
     - out
     - 2
     - exposure triggers [0] left, [1] right. Both rise in the same cycle and
       stay high for 500 cycles (10 µs).
   * - ``trigger_index``
     - out
     - 16
     - index of the latest trigger. It changes in the cycle the trigger rises,
       is 0 at the first trigger after reset and wraps. The shell carries it
       into the memory domain by handshake.
   * - ``frame_width_units``, ``frame_height_units``
     - out
     - 5 each
     - the clamped ``FRAME_WIDTH`` and ``FRAME_HEIGHT`` registers. The shell
       takes them into the memory domain by handshake between frames.
   * - ``frame_start``
     - in
     - 2
     - pulse per camera at each rising edge of frame valid, after the toggle
       synchronizer
   * - ``monitor_toggle``
     - in
     - 2
     - per camera, a level that the pixel domain inverts every 16 pixel
       clocks, after a two-flop synchronizer
   * - ``imu_sync``
     - in
     - 1
     - the ``imu_sync`` pin, asynchronous, with the minimum levels of the pin
       table. ``lw_core`` synchronizes it with ``lw_sync_cell`` and
       timestamps its rising edges.

Memory side
~~~~~~~~~~~

Frame events come from the capture writers, one per complete or discarded
frame. They share one ordered channel with the slot responses below, so an
event and a response are seen by the core in the order in which the memory
side sent them. ``frame_event_ready`` is low during the core reset, in the
first cycle after it, and in the select and issue cycles of an admission. A
complete-frame event is taken and ignored when its camera's ``camera_lost``
is high, when the memory domain is in reset, and after a core reset until the
camera's first ``frame_start`` pulse. Every discard event is counted in
``DISCARDED_LEFT`` or ``DISCARDED_RIGHT``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Function
   * - ``frame_event_valid``, ``frame_event_ready``
     - in, out
     - 1 each
     - handshake
   * - ``frame_event_camera``
     - in
     - 1
     - camera
   * - ``frame_event_slot``
     - in
     - 2
     - slot 0 to 2 of that camera, or 3 for a discarded frame that never got
       a slot (no free slot, no size received yet, or a frame whose start was
       lost to a memory reset)
   * - ``frame_event_discard``
     - in
     - 1
     - 0 for a complete frame of the expected size, 1 for a discarded frame
       (short, long, or cut by a loss or reset)
   * - ``frame_event_trigger``
     - in
     - 16
     - trigger index the frame was tagged with
   * - ``frame_event_width``, ``frame_event_height``
     - in
     - 5 each
     - size stored with the slot, in units of 64 and 32 pixels

Slot messages carry the requests and responses of Frame-slot handoff, which
specifies when each may be sent. A pair in flight uses one of two entries. The
scheduler sends a lock in the issue cycle of an admission, and the pair is
admitted when the grant arrives. When the samplers of every camera of the pair
have given ``desc_done``, it sends a read (kind 1), which closes the patch
reads of the pair and is answered at once with a patch end. After every patch
end it sends the release, whatever the error flag, unless a memory reset has
taken the locks since the grant. Releases go ahead of reads and
reads ahead of locks. Response kind 2 is reserved and never sent, because the
end of replay travels with the replay data.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Function
   * - ``slot_req_valid``, ``slot_req_ready``
     - out, in
     - 1 each
     - request handshake
   * - ``slot_req_kind``
     - out
     - 2
     - 0 lock, 1 read (patch reads done), 2 release
   * - ``slot_req_entry``
     - out
     - 1
     - scheduler entry (pair in flight) the request belongs to
   * - ``slot_req_use``
     - out
     - 2
     - cameras taking part, [0] left, [1] right
   * - ``slot_req_slot_l``, ``slot_req_slot_r``
     - out
     - 2 each
     - slot of each camera taking part
   * - ``slot_req_trigger``
     - out
     - 16
     - trigger index of the pair
   * - ``slot_req_width``, ``slot_req_height``
     - out
     - 5 each
     - size of the pair
   * - ``slot_rsp_valid``, ``slot_rsp_ready``
     - in, out
     - 1 each
     - response handshake
   * - ``slot_rsp_kind``
     - in
     - 2
     - 0 grant, 1 refuse, 2 reserved, 3 patch end (answer to a read)
   * - ``slot_rsp_entry``
     - in
     - 1
     - entry the response belongs to
   * - ``slot_rsp_error``
     - in
     - 1
     - the request was completed with the error flag (memory reset). A grant
       with the error flag counts as a refusal.

Replay and patch ports fetch stored frames. A replay request names one camera
and slot, and the memory side answers with the whole frame at the size stored
with the slot, as 32-bit words of four pixels in raster order (W/4 words per
line, H lines, pixel 4m of a word in bits 7:0). A patch request names a camera,
a slot and the patch origin ``x0 = x − 16``, ``y0 = y − 16``. Its data is lines
0 to 31 of the patch, each as the words ``floor(x0/4)`` to
``floor((x0+31)/4)`` of image row ``y0 + l``, which is 8 words when ``x0`` is a
multiple of 4 and 9 otherwise. A request is legal only for a slot that the
core holds locked under Frame-slot handoff.

Replay starts on the replay request port, not on the grant itself. In the
cycle after ``pair_admitted`` the scheduler raises ``replay_req_valid`` for
the left camera of the pair, then for the right one, one request per camera
taking part. The memory side keeps one context per camera and reads both
frames together, and a second request for a camera whose context is busy
holds the port.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Function
   * - ``replay_req_valid``, ``replay_req_ready``
     - out, in
     - 1 each
     - replay request handshake
   * - ``replay_req_camera``, ``replay_req_slot``
     - out
     - 1, 2
     - frame to replay
   * - ``replay_l_valid``, ``replay_l_ready``
     - in, out
     - 1 each
     - left replay data handshake
   * - ``replay_l_data``
     - in
     - 32
     - four pixels
   * - ``replay_l_last``
     - in
     - 1
     - last word of the frame, or the error word
   * - ``replay_l_error``
     - in
     - 1
     - with ``replay_l_last`` only: the frame was cut short and this word
       carries no data
   * - ``replay_r_*``
     - as left
     - as left
     - right replay data
   * - ``patch_req_valid``, ``patch_req_ready``
     - out, in
     - 1 each
     - patch request handshake
   * - ``patch_req_camera``, ``patch_req_slot``
     - out
     - 1, 2
     - frame to read
   * - ``patch_req_x0``, ``patch_req_y0``
     - out
     - 11, 10
     - patch origin
   * - ``patch_l_valid``, ``patch_l_ready``, ``patch_l_data``,
       ``patch_l_last``, ``patch_l_error``
     - in, out, in, in, in
     - 1, 1, 32, 1, 1
     - left patch data, ``last`` on word 255 or 287, ``error`` as for replay
   * - ``patch_r_*``
     - as left
     - as left
     - right patch data

The core merges the requests of its two samplers onto the one patch request
port, and when both wait the camera that was not served last goes first. Each
sampler has at most one patch outstanding and takes every word of it before
it asks for the next, and each camera has its own patch data FIFO in the
shell, so a stalled sampler never blocks the other. Requests of one camera
are answered in request order.

Results and trace
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Function
   * - ``result_valid``, ``result_ready``
     - out, in
     - 1 each
     - result stream handshake
   * - ``result_data``
     - out
     - 32
     - one word of a result record
   * - ``result_last``
     - out
     - 1
     - with the end word of each record
   * - ``trace_tap``
     - out
     - 432
     - four trace groups of 108 bits, group g in bits 108g+107 to 108g,
       registered once in the core

The trace groups name the core signals that trace capture can record. Each
bit is the value of its signal one ``clk_core`` cycle earlier. Bits not listed
are zero.

.. list-table::
   :header-rows: 1

   * - Group
     - Bits and content
   * - 0, replay
     - [31:0] ``replay_l_data``, [32] ``replay_l_valid``, [33]
       ``replay_l_ready``, [34] ``replay_l_last``, [66:35] ``replay_r_data``,
       [67] ``replay_r_valid``, [68] ``replay_r_ready``, [69] ``replay_r_last``,
       [70] ``replay_req_valid``, [71] ``replay_req_ready``, [72]
       ``pair_admitted``, [73] ``frame_event_valid``, [74]
       ``frame_event_ready``, [76:75] ``frame_start``
   * - 1, candidates
     - left candidate stream of the score pipeline: [10:0] x, [20:11] y,
       [36:21] key, [37] valid, [38] ready. The same for the right camera in
       [77:39]. [78], [79] frame done of the score pipelines.
   * - 2, descriptors
     - [0] ``patch_req_valid``, [1] ``patch_req_ready``, [2]
       ``patch_req_camera``, [4:3] ``patch_req_slot``, [15:5] ``patch_req_x0``,
       [25:16] ``patch_req_y0``, [28:26] left patch valid, ready, last, [31:29]
       the same for the right. Left descriptor write [58:32]: index [41:32],
       element [47:42], byte [55:48], zero flag [56], valid [57], ready [58].
       Right descriptor write in [85:59] in the same order, [86], [87]
       descriptor done of the samplers.
   * - 3, matching and results
     - match stream [9:0] a, [19:10] b, [41:20] D1, [63:42] D2, [64] valid,
       [65] ready, [67:66] pairing (0 LL, 1 RR, 2 LR), [68] pair start, [69]
       pair done, [101:70] ``result_data``, [102] ``result_valid``, [103]
       ``result_ready``, [104] ``result_last``, [105] pair dropped, [106]
       register write taken, [107] ``register_phase``


Memory ports
------------

The SDRAM arbiter in the shell has five ports on ``clk_mem``: capture left,
capture right, replay, patch, and host/result DMA. They share one protocol.
Addresses are word addresses (byte address bits 24:2) in the linear map of the
specification's SDRAM section.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (port side)
     - Bits
     - Function
   * - ``cmd_valid``, ``cmd_ready``
     - out, in
     - 1 each
     - command handshake
   * - ``cmd_write``
     - out
     - 1
     - 1 write, 0 read
   * - ``cmd_address``
     - out
     - 23
     - first word
   * - ``cmd_length``
     - out
     - 7
     - words, 1 to 64. A command never crosses a 2 KB boundary and therefore
       stays in one SDRAM row.
   * - ``write_valid``, ``write_ready``, ``write_data``
     - out, in, out
     - 1, 1, 32
     - write data, ``cmd_length`` words per write command in command order
   * - ``write_done``, ``write_error``
     - in
     - 1 each
     - pulse when the last word of a write command has been issued to the
       SDRAM, with the error flag
   * - ``read_valid``, ``read_data``, ``read_last``, ``read_error``
     - in
     - 1, 32, 1, 1
     - read data in command order, ``last`` on the last word of each command
   * - ``patch_visit_words``
     - out
     - 9
     - patch port only: words of the visit that the command belongs to, for
       the window limit
   * - ``patch_visit_first``
     - out
     - 1
     - patch port only: high on the first command of each visit

Each port's commands are executed in order, and a read issued after a write
by the same port returns the written data. Between ports the order is free
except as the arbiter makes it. It grants at most one command per cycle, by
fixed priority: capture left, capture right, replay, host, patch. A later
line of the patch visit granted just before it, with no other grant in
between, goes ahead of all of them, so a patch visit keeps its row open. The
first command of a visit never does, even in the row of the visit before it. The refresh timer, the host credit and the patch window
limit of the specification's bus-cycle budget hold ports back on top of this
order. A patch command that starts a visit is granted from the second cycle
in which it is offered at the earliest.

``cmd_ready`` is a combinational function of ``cmd_valid`` and registered
state. It is low during the memory reset, in the cycle after it, and until
the SDRAM initialization has ended, about 13,380 cycles after the reset. A
port issues a write command only when all its words are
ready to go, and a burst never waits for data. A port issues a read command
only when it has room for all the words, which is why read data has no ready
signal. A capture writer sends its frame-complete event only after the
``write_done`` of the frame's last command, which keeps a replay from reading
ahead of the data.

A host write below word address 0x30_0000 (byte address 0x00C0_0000) is
refused. It never reaches the SDRAM, its words are pulled one per cycle, and
its ``write_done`` comes with ``write_error`` high.

When the read-capture domain is in reset, every outstanding read still returns
``cmd_length`` words, all with ``read_error`` high and data zero. A read
command taken during that reset is answered in the same way at once and never
reaches the SDRAM. The memory side sees that reset through a two-flop
synchronizer, so every read word returned from three cycles before it sees the
reset begin to three cycles after it sees the reset end carries the error
flag, and a read taken in the first two or three cycles after the reset ends
completes with the error flag too. Writes and refresh go on. A memory reset
resets the arbiter together with every port, and no completion is owed inside
the domain. Requests that came from the core or the host through a crossing
are completed on the far side of that crossing instead. The core sees a replay
or patch data word with ``last`` and ``error`` high, or a slot response with
``slot_rsp_error`` high, and the host sees status ``RESET``. A replay or patch
request that the core sends while the memory domain is in reset is held off by
ready until the crossing has flushed, then completed in the same way.


Registers
---------

The host addresses registers by a 16-bit byte offset. Four windows are
decoded by the host bridge. Any other offset, or an offset that is not a
multiple of 4, is answered with status ``BAD_ADDRESS``. Inside a window, an
offset that holds no register reads as zero, and a write to it or to a
read-only register is ignored. Both are answered ``OK``.

.. list-table::
   :header-rows: 1

   * - Window
     - Offsets
     - Held in
     - Clock
   * - core
     - 0x000 to 0x3FF
     - ``lw_core`` register block
     - ``clk_core`` divided by 2
   * - trace
     - 0x400 to 0x43F
     - trace capture (shell)
     - ``clk_core``
   * - ring
     - 0x800 to 0x81F
     - result DMA (shell)
     - ``clk_mem``
   * - link
     - 0x840 to 0x85F
     - host bridge (shell)
     - ``clk_usb``

Core window
~~~~~~~~~~~

The sample column says when a written value is used. "Admission" is the
``clk_core`` edge at which ``pair_admitted`` rises, that is the edge that
takes the lock grant, and a pair uses the value the register holds just
before that edge. A write whose response has reached the host before
admission always applies to that pair. Every writable field keeps its field
bits and drops the rest, except the clamped registers below.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
     - Sampled
   * - 0x000
     - ``ID``
     - RO
     - 0x4C57_4B50
     - "LWKP"
     -
   * - 0x004
     - ``VERSION``
     - RO
     - 0x0001_0000
     - [31:16] major, [15:0] minor
     -
   * - 0x008
     - ``K``
     - RO
     - 512
     - [9:0] keypoints per camera built in (512 or 560)
     -
   * - 0x00C
     - ``CONTROL``
     - RW
     - 0
     - [0] run, [1] descriptor output. Write-1 pulses, read as 0: [8] core
       reset, [9] mem reset, [10] mem read-capture reset, [11] left pixel
       reset, [12] right pixel reset, [13] USB reset.
     - run: every cycle, by the scheduler before it admits. Descriptor
       output: at admission. Reset bits: immediately.
   * - 0x010
     - ``STATUS``
     - RO
     - 0
     - [0], [1] pixel clock present, left and right. [2], [3] camera joined
       (present and has delivered a frame since its last loss). [4] a pair is
       in flight. [5] run. [8] to [12] ``domain_in_reset``. [16] timestamp
       stale now. [17] the scheduler has seen a slot response that Frame-slot
       handoff does not allow in its state (sticky until a core reset).
       [18] to [20] the slot table has seen a protocol error: [18] a lock for
       a pair entry that already holds slots or for a frame already
       admitted, [19] a read for an entry that holds nothing, [20] a release
       for an entry that holds nothing or a request of unknown kind. They
       are sticky until a memory reset and are not cleared by a core reset
       or a write. [21], [22] pair entry 0, 1 holds locked slots, cleared by
       its release, a core reset or a memory reset. Bits 18 to 22 come from
       ``clk_mem`` through a two-flop synchronizer each and show a change
       within three ``clk_core`` cycles.
     -
   * - 0x014
     - ``FRAME_WIDTH``
     - RW
     - 20
     - [4:0] width/64. The whole 32-bit written value is clamped to 2..20
       as an unsigned number (37 and 0xFFFF_FFFF give 20, 0 gives 2), and
       the register reads the clamped value.
     - by each capture writer at the next frame start after the handshake.
       A pair always uses the size stored with its slots.
   * - 0x018
     - ``FRAME_HEIGHT``
     - RW
     - 25
     - [4:0] height/32, the written value clamped to 2..25 in the same way
     - as ``FRAME_WIDTH``
   * - 0x01C
     - ``MIN_SCORE``
     - RW
     - 256
     - [26:0] minimum Harris score
     - at admission, for both score pipelines
   * - 0x020
     - ``RATIO_Q8``
     - RW
     - 164
     - [7:0] R, the squared ratio in Q8
     - at admission, kept for all three pairings of the pair
   * - 0x024
     - ``START_INTERVAL``
     - RW
     - 1,250,000
     - [31:0] minimum cycles from the select of one admitted pair to the
       next select
     - every cycle, against the cycles since the select of the last
       admitted pair
   * - 0x028
     - ``FRAME_PERIOD``
     - RW
     - 833,333
     - [31:0] cycles between triggers (60 Hz). 0 stops the timer. 1 to 999
       are clamped to 1,000.
     - at each trigger, when the timer reloads. A write of 0 stops the timer
       in the cycle after the register takes it, with no further trigger. A
       nonzero write while the timer is stopped starts it, and both triggers
       rise in the cycle after the register takes the value. If the triggers
       are still high from the last trigger then, that pulse ends first, and
       the new one follows after one low cycle. A
       host that writes 0 and then the new period gets the new period from
       the second write on.
   * - 0x02C
     - ``PAIR_WINDOW``
     - RW
     - 400,000
     - [31:0] cycles from a trigger to the frame start of each camera beyond
       which the pair is flagged (word 3 of the record). The delay is counted
       from the latest trigger that the core had sent when the frame started.
       The reset value (8 ms) covers exposure and the sensor's fixed delay.
     - at admission
   * - 0x030
     - ``TRIGGER_INDEX``
     - RO
     - 0xFFFF
     - [15:0] index of the latest trigger
     -
   * - 0x034
     - ``SEQUENCE``
     - RO
     - 0
     - sequence number of the next record (an aborted pair uses none)
     -
   * - 0x038
     - ``TIMESTAMP``
     - RO
     - 0
     - free-running ``clk_core`` cycle counter
     -
   * - 0x03C
     - ``SYNC_COUNT``
     - RO
     - 0
     - sync edges seen since reset (the sync index)
     -
   * - 0x040
     - ``SYNC_PERIOD``
     - RO
     - 0
     - cycles between the last two sync edges, 0 before the second edge
     -
   * - 0x044
     - ``SYNC_AGE``
     - RO
     - 0xFFFF_FFFF
     - cycles since the latest sync edge, saturating
     -
   * - 0x080
     - ``ADMITTED_PAIRS``
     - RO
     - 0
     - pairs admitted
     -
   * - 0x084
     - ``DROPPED_PAIRS``
     - RO
     - 0
     - complete pairs never admitted, each counted once, when its lock is
       refused or when it stops being the chosen pair (a newer pair, a frame
       pushed out of the table or aged out, a camera loss or rejoin). Lapwing
       subsystem specification, Pair formation and admission, gives the rule.
     -
   * - 0x088
     - ``ABORTED_PAIRS``
     - RO
     - 0
     - admitted pairs aborted by an error completion. An aborted pair is
       counted once, at some cycle between its abort and the end of its flow
       through the stages, so a record's counter word may not yet include an
       abort seen just before it.
     -
   * - 0x08C
     - ``DISCARDED_LEFT``
     - RO
     - 0
     - left frames discarded (``frame_event_discard``)
     -
   * - 0x090
     - ``DISCARDED_RIGHT``
     - RO
     - 0
     - right frames discarded
     -
   * - 0x094
     - ``LOSS_EVENTS``
     - RO
     - 0
     - [15:0] left, [31:16] right camera losses, two 16-bit counters that
       wrap separately
     -
   * - 0x098
     - ``WINDOW_FLAGS``
     - RO
     - 0
     - pairs admitted with a frame start outside ``PAIR_WINDOW``
     -
   * - 0x09C
     - ``DROPPED_RECORDS``
     - RO
     - 0
     - records cut short because the memory domain was reset while they
       were being emitted
     -

A write to ``run`` = 0 stops further admissions. A pair already admitted
finishes and its record is emitted. The frame timer, capture and the camera
monitor run whatever the value of ``run``. Frames keep arriving and being
dropped and counted while the core is stopped.

Trace window
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x400
     - ``TRACE_SELECT``
     - RW
     - 0
     - [1:0] trace group that is stored and compared
   * - 0x404 to 0x410
     - ``TRACE_VALUE0`` to ``TRACE_VALUE3``
     - RW
     - 0
     - trigger value, word i holds group bits 32i+31 to 32i (word 3 bits
       11:0 only)
   * - 0x414 to 0x420
     - ``TRACE_MASK0`` to ``TRACE_MASK3``
     - RW
     - 0
     - trigger mask in the same layout
   * - 0x424
     - ``TRACE_PRE``
     - RW
     - 1,024
     - [10:0] pre-trigger depth in samples, 0 to 2,047
   * - 0x428
     - ``TRACE_CONTROL``
     - WO
     - 0
     - write-1 pulses: [0] arm, [1] force trigger, [2] stop
   * - 0x42C
     - ``TRACE_STATUS``
     - RO
     - 0
     - [0] armed, [1] triggered, [2] done, [27:16] samples held

Select, value, mask and pre-trigger depth are sampled when the trace is
armed. The trace data are read with the ``TRACE_READ`` host command.

Ring window
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x800
     - ``RING_BASE``
     - RW
     - 0x00C0_0000
     - byte address of the result ring, a multiple of 4 KB
   * - 0x804
     - ``RING_SIZE``
     - RW
     - 0x0080_0000
     - bytes, a multiple of 4 KB, at least 128 KB
   * - 0x808
     - ``RING_WRITE``
     - RO
     - 0
     - byte offset after the last complete record in the ring
   * - 0x80C
     - ``RING_READ``
     - RO
     - 0
     - byte offset of the next word the host will read
   * - 0x810
     - ``RING_STATUS``
     - RO
     - 0
     - [0] new base and size pending, [1] ring full (DMA stalled)
   * - 0x814
     - ``RING_OVERFLOWS``
     - RO
     - 0
     - times the DMA found the ring full with a word to write

A base and size that put any part of the ring below 0x00C0_0000 or above
0x01FF_FFFF are refused with ``BAD_ADDRESS`` and change nothing. Each write is
checked against the newest value of the other register. Moving the ring may
therefore need the two writes in a particular order. Both registers read back
the newest accepted value. An accepted base or size is held pending and
applied by the DMA at the first moment when the ring is empty, no record is in
progress or waiting in the result crossing, and no ``RING_READ`` command is
running. Both offsets then restart at zero. The ring holds
``(RING_WRITE − RING_READ) mod RING_SIZE`` bytes. The DMA keeps one word free,
and a full ring holds ``RING_SIZE − 4`` bytes. ``RING_WRITE`` only moves at the end of a
record, and the host never sees part of a record. A record must therefore fit in the
ring. The longest, with descriptors at K = 560, is about 99 KB, so a size
below 128 KB is refused. The host moves ``RING_READ``
with the ``RING_READ`` command.

Link window
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x840
     - ``SENSOR_CONTROL``
     - RW
     - 0x0000_0003
     - [0] ``cam_l_reset_n``, [1] ``cam_r_reset_n``, [4] pull ``cam_l_scl``
       low, [5] pull ``cam_l_sda`` low, [6] pull ``cam_r_scl`` low, [7] pull
       ``cam_r_sda`` low
   * - 0x844
     - ``SENSOR_INPUT``
     - RO
     -
     - [0] ``cam_l_scl``, [1] ``cam_l_sda``, [2] ``cam_r_scl``, [3]
       ``cam_r_sda`` pin levels, synchronized
   * - 0x848
     - ``LINK_ERRORS``
     - RO
     - 0
     - [15:0] error responses sent, [31:16] partial packets dropped by the
       time-out

The link registers take effect in the cycle they are written.


Result records
--------------

The core emits one record per admitted pair that completes, in sequence
order, on the result stream. The result DMA writes the words to the ring in
the same order, and the host reads them as little-endian 32-bit words. A
record is a fixed header, the keypoints, the descriptors when they are on,
three pairing sections, the counters and an end word.

Header
~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - 0x4C57_0110: magic "LW" in [31:16], format version 1 in [15:8], header
       length 16 words in [7:0]
   * - 1
     - sequence number
   * - 2
     - [10:0] width W, [25:16] height H, in pixels
   * - 3
     - [15:0] trigger index, [16] descriptors included, [17] left frame start
       outside the pairing window (word 14 above ``PAIR_WINDOW``), [18] the
       same for the right camera (word 15)
   * - 4
     - left status: [0] present, [1] has a previous frame, [2] timestamp
       stale at the frame start
   * - 5
     - left previous sequence number, 0xFFFF_FFFF when there is none
   * - 6, 7
     - the same for the right camera
   * - 8
     - left sync index (``SYNC_COUNT`` at the frame start)
   * - 9
     - left cycles from the latest sync edge to the frame start
   * - 10, 11
     - the same for the right camera
   * - 12
     - cycles between the last two sync edges before the left frame start
       (the right one when the left camera is absent)
   * - 13
     - [9:0] left keypoint count nL, [25:16] right keypoint count nR
   * - 14
     - cycles to the left frame start from the latest trigger that the core
       had sent at that moment
   * - 15
     - the same for the right camera

The fields of an absent camera are zero, except its previous sequence number,
which is 0xFFFF_FFFF. A camera's sync index, cycles since sync, sync period,
trigger delay and stale bit are latched at its frame start. A frame that
started before a core reset carries zero in its timestamp and trigger-delay
words, with its stale bit set. A camera is present when it delivered a frame into the pair. "Has a previous frame" and
the previous sequence number follow the specification's descriptor-set rules.

Keypoints and descriptors
~~~~~~~~~~~~~~~~~~~~~~~~~

The nL left keypoints follow the header in index order, then the nR right
ones, two words each::

    word 0   [10:0] x      [25:16] y
    word 1   [15:0] key    [25:16] index j

When word 3 bit 16 is set, the descriptors follow in the same order, nL left
then nR right, 17 words each. Word 0 holds the zero flag in bit 0 and index j
in [25:16]. Words 1 to 16 hold the 64 signed bytes, element 4i + b in bits
8b+7 to 8b of word 1 + i.

Pairings
~~~~~~~~

Three sections follow, LL, RR and LR in that order. Each opens with a header
word, lists its matches in ascending a, and closes with an end word::

    header   [31:16] 0x5041   [8] run     [1:0] pairing (0 LL, 1 RR, 2 LR)
    match    word 0: [31] 1   [30:21] a   [20:0] D1
             word 1: [31:22] b            [21:0] D2
    end      [31:16] 0x5045   [13:12] pairing   [9:0] match count

A skipped pairing has run = 0 and no matches. Bit 31 tells a match from the
end word, so the host can walk a section without knowing its count in
advance. D1 fits 21 bits because a matched a has a real distance, and every
real distance is at most 2,096,770. D2 keeps all 22 bits, since it is MAX
(4,194,303) when only one valid b exists. The match count is at most K.

Counters and end
~~~~~~~~~~~~~~~~

Seven counter words follow the last pairing section: ``ADMITTED_PAIRS``,
``DROPPED_PAIRS``, ``ABORTED_PAIRS``, ``DISCARDED_LEFT``, ``DISCARDED_RIGHT``,
``LOSS_EVENTS``, ``DROPPED_RECORDS``. Each is the register's value in the
cycle its word is emitted, so a testbench must not expect the seven values of
one instant. The end word is the sum modulo 2^32 of every earlier word
of the record, and ``result_last`` is high with it.

If the memory domain enters reset while a record is being emitted, the
formatter drops the rest of that record and counts it in ``DROPPED_RECORDS``.
A record whose first word is on offer on the result port counts as being
emitted.
The ring write offset never covered the part already written, and the host
never sees it. While the memory domain is in reset no record starts. A core
reset flushes the result crossing instead, as described under Where requests
meet.

A record is therefore 16 + 2(nL + nR) + 17(nL + nR) when descriptors are on,
plus 2 + 2m for each pairing with m matches, plus 8 words. At K = 560 with
descriptors the largest record is 24,670 words (98.7 KB).


Host link
---------

The host talks to the board over the 8-bit synchronous FIFO at 60 MHz. Each
command is one packet, and every complete command gets one response packet.
The bridge takes commands strictly one at a time: it does not read the next
command from the FIFO until the response to the current one has been written
completely. After the last byte of each response it pulls ``usb_siwu_n`` low
for one cycle so that short responses reach the host without waiting.

Every USB pin passes one flop, so the bridge sees ``usb_rxf_n`` and
``usb_txe_n`` a cycle late and its strobes reach the pins a cycle after it
decides. A byte moves at a rising edge where RD# and RXF#, or WR# and TXE#,
are both low. A written byte that TXE# refused is sent again. The bridge
relies on one property of the FIFO chip, which we assume: once TXE# rises it
stays high for at least two ``clk_usb`` cycles, so the byte behind a refused
one is refused too. The bus turns around with one idle cycle each way.

Packets
~~~~~~~

::

    command    0xA5  opcode  tag  length[7:0]  length[15:8]  payload  check
    response   0x5A  opcode  tag  status  length[7:0]  length[15:8]  payload  check

``length`` counts payload bytes. ``check`` makes the byte sum of the whole
packet, including itself, zero modulo 256. The response repeats the opcode and
tag of its command. On any status other than ``OK`` the response payload is
empty.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Command payload
     - Response payload
   * - 0x00
     - ``NOP``
     - none
     - none
   * - 0x01
     - ``REG_READ``
     - offset (2 bytes)
     - value (4 bytes)
   * - 0x02
     - ``REG_WRITE``
     - offset (2), value (4)
     - none
   * - 0x03
     - ``MEM_READ``
     - byte address (4, multiple of 4), word count n (2, 1 to 256)
     - n words
   * - 0x04
     - ``MEM_WRITE``
     - byte address (4), word count n (2, 1 to 256), n words
     - none
   * - 0x05
     - ``RING_READ``
     - maximum word count (2, 1 to 16,383)
     - the next min(maximum, words in the ring) words, possibly none.
       ``RING_READ`` advances by as many words, and only when every word
       came back without a read error.
   * - 0x06
     - ``TRACE_READ``
     - none
     - the trace record below

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Meaning
   * - 0x00
     - ``OK``
     - done
   * - 0x01
     - ``BAD_OPCODE``
     - unknown opcode
   * - 0x02
     - ``BAD_LENGTH``
     - length does not match the opcode, a word count is out of range, or
       the word count of a ``MEM_WRITE`` differs from (length − 6)/4
   * - 0x03
     - ``BAD_CHECKSUM``
     - check byte wrong, nothing was done
   * - 0x04
     - ``BAD_ADDRESS``
     - register offset outside the four windows or not a multiple of 4,
       SDRAM address misaligned or beyond 32 MB, any word of a
       ``MEM_WRITE`` below 0x00C0_0000, or a ring base or size refused
   * - 0x05
     - ``RESET``
     - the domain behind the command was in reset or entered reset before
       the command completed
   * - 0x06
     - ``BUSY``
     - ``TRACE_READ`` while the trace is armed and not done

The parser starts in a hunt state in which it discards bytes until it sees
0xA5. It then reads the header and checks the opcode and length. An unknown
opcode or a wrong length is answered at once and the parser returns to the
hunt state at the next byte. It never trusts a length it has rejected.
Otherwise it reads the payload and the check byte and then decides in this
order: ``BAD_CHECKSUM``, ``BAD_LENGTH`` (the word count rules),
``BAD_ADDRESS``, and ``RESET`` when the domain behind the command is in reset.
Only a command that passes all four is executed. If more than 65,536
``clk_usb`` cycles (1.09 ms) pass between two bytes of one packet, the partial
packet is dropped without a response and counted in ``LINK_ERRORS``. A host
that has lost track waits 2 ms, so that the time-out drops any partial packet,
then sends a ``NOP`` with a fresh tag and discards responses until that tag
comes back.

A ``MEM_READ`` or ``MEM_WRITE`` may cross 2 KB boundaries. The bridge splits
it into visits of at most 64 words, and a ``MEM_WRITE`` is checked whole before
any word is written.

A response header goes out before the whole payload has arrived from the
core or memory side. If that side is reset or its crossing is flushed after
the header has gone out, the missing payload words are sent as zeros and the
check byte is inverted. A read error flag on any SDRAM word of a
``MEM_READ`` or ``RING_READ`` has the same effect. The host must treat a
response with a bad check byte like ``RESET``. A one-word answer (register
read, one-word ``MEM_READ``) is sent only once its word has arrived, so it is
answered ``RESET`` instead.

USB reset and the first command after it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of ``clk_usb`` alone drops a packet that is being received, without a
response, and cuts short a response that is being sent. The host sees a
truncated response and recovers as above. A register access already handed
to the core completes there, and its response is discarded. A ``MEM_WRITE``
is written in whole visits of up to 64 words, so a prefix of its visits may
have been written. The host must treat every command without a response as
having an unknown outcome within these limits. A write that sets the USB
reset bit in ``CONTROL`` is performed, but its response may or may not
arrive.

While the USB domain is in reset the bridge reads nothing, and bytes the host
sends stay in the FIFO chip. In the first cycle after the reset ends the
bridge samples ``usb_rxf_n``, drives ``usb_oe_n`` low in the next cycle and
reads from the cycle after that. A command sent just before or in the first
cycle after the reset is therefore read and answered normally and is never
lost.


Trace capture
-------------

Trace capture records the selected group of ``trace_tap`` once per
``clk_core`` cycle into 2,048 samples of 108 bits. After an arm it stores
every cycle, starting with the tap two cycles after the cycle in which the
arm write is taken. Its trigger is the first stored sample for which
``(sample & mask) == (value & mask)``, or a force. An all-zero mask therefore
triggers on the first sample. After the trigger it stores 2,048 − P more
samples, counting the trigger sample, where P is ``TRACE_PRE``, and then stops
with done set. The core is never stopped or slowed, and a stop command ends
the capture at once with done set. An arm while armed restarts the capture,
and a force or stop while not armed is ignored.

The ``TRACE_READ`` response is::

    word 0       0x4C57_5452 ("LWTR")
    word 1       [1:0] group   [8] triggered   [9] forced
    word 2       [10:0] P as armed   [26:16] T, index of the trigger sample
    word 3       N, number of samples that follow
    then         N samples, oldest first, four words each

N is min(2,048, samples stored). T is the position of the trigger sample in
the record. When the capture ends by itself, T is min(P, samples stored
before the trigger), and an early trigger gives a shorter record. After a
stop that follows the trigger, the record still starts at the oldest sample
held, so T can exceed P. For example, with P = 100, a trigger after 3,000
samples and a stop 50 samples later, the record holds samples 1,002 to 3,049
and T = 1,998. Forced is set when a force made the trigger and the sample
did not match. A sample holds group
bits 31:0, 63:32, 95:64 and 107:96 in its four words, the last in bits 11:0.
Samples are consecutive ``clk_core`` cycles. A read after a stop without a
trigger has triggered = 0 and T = 0. A trace that was never armed reads with
N = 0. The buffer keeps its contents until the next arm and can be read more
than once.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - Host SDRAM access against capture and replay
     - The arbiter serves capture and replay first and the host port within
       its credit, so a host access never stalls capture and delays replay
       by at most one 64-word visit. A host write to the frame slots
       is refused and cannot change a frame. A host read of a slot that is
       being written returns, for each word, either the old or the new value.
       The order between host and capture is free.
   * - Host ``MEM_WRITE`` into the result ring against the result DMA
     - Allowed, order free. The host owns the consequences.
   * - ``RING_READ`` against the result DMA
     - The host reads only up to ``RING_WRITE``, which covers whole records,
       and the DMA never writes the words between ``RING_READ`` and
       ``RING_WRITE``. They never touch one word.
   * - Register write during a pair
     - Each register is sampled as its row in the core window says. In short,
       the size registers apply from the next frame start of each camera,
       ``MIN_SCORE``, ``RATIO_Q8``, ``PAIR_WINDOW`` and descriptor output at
       the next admission, ``START_INTERVAL`` and run at once, and
       ``FRAME_PERIOD`` at the next trigger, or at once when it stops or
       starts the timer. No write changes a pair that has been admitted.
   * - Two register commands
     - Impossible, since the bridge handles one command at a time. Commands
       take effect in the order sent.
   * - Trace read while capture runs
     - With the trace armed and not done, ``TRACE_READ`` returns ``BUSY`` and
       capture goes on. Once done, the read uses the buffer's second port
       while nothing writes it. The core is not affected in either case.
   * - Two samplers writing one descriptor-store bank in one cycle
     - The store takes one sampler write per cycle in total, whatever the
       banks. When both wait, the camera not served last goes first (left
       after a reset). The other sees ``desc_write_ready`` low and waits. The two writes go to different
       sets, and the order has no effect on any result.
   * - Broadcast operand against a sampler write on one bank port
     - The broadcast read wins and a write to the bank it holds waits, for up
       to 64 cycles (or a whole pairing when the A side has one descriptor).
       The write targets a set that is not busy and the broadcast reads a
       busy one. They never meet on one word.
   * - Descriptor readout for a record against sampler writes
     - A readout read goes only in a cycle with no write waiting. Readout and
       writes touch different sets.
   * - Patch visit against the other SDRAM ports
     - A patch visit is started only within the window limit, and its later
       lines of the same row go ahead of every port, so a visit is not split
       unless a refresh falls due. Capture waits for at most the rest of that
       visit. Patches and replay read locked slots, which nothing writes.
   * - Result ring full against the formatter
     - The DMA stops taking words, ``result_ready`` goes low and the formatter
       stalls. No word is lost. ``RING_OVERFLOWS`` counts the stall, the
       descriptor sets of the stalled record stay busy, and upstream stages
       back up until admissions stop and complete pairs are dropped and
       counted, as the specification describes.
   * - Register read during a core soft reset
     - Answered with status ``RESET`` and no data, whether it arrived during
       the reset or was in flight when it began. The first read after the
       reset ends returns the reset value.
   * - Write that sets the core reset bit
     - Performed. Its response is ``OK`` or ``RESET``, depending on whether
       the response left the core before the crossing was flushed.
   * - Core reset against records in the result crossing
     - The crossing is flushed. A record cut in the middle is never
       published, and whole records still in the crossing are lost as well,
       so the host may miss the last records before the reset. Sequence
       numbers then restart at 0.
   * - Command in the first cycle after a USB reset
     - Read and answered normally, as above.
   * - Replay or patch request while the memory domain is in reset
     - Held off by ``replay_req_ready`` or ``patch_req_ready`` while the
       crossing flushes, then completed with an error word. The core aborts
       the pair.
   * - Frame event against a lock of the same slot
     - Settled by Frame-slot handoff, which has the memory side grant or
       refuse every lock against its own slot table.
   * - Frame-size write against a frame being captured
     - The frame in progress keeps the size it started with. The new size is
       used from the next frame start after the handshake, and frames of
       different sizes never pair.
   * - Trace arm during a trace read
     - Impossible, since the bridge handles one command at a time.


Model output
------------

The command-line tool of the bit-exact model is run as::

    lwmodel [--k N] --left L%04d.pgm --right R%04d.pgm --first A --count C
            [--min-score S] [--ratio-q8 R] [--descriptors]

It writes one block per pair, with lines in exactly this form and order::

    pair <seq> width <W> height <H> left <0|1> right <0|1> prev_left <seq|-> prev_right <seq|->
    kp <cam L|R> <j> <x> <y> <key>
    desc <cam> <j> <64 signed decimal values> <zero 0|1>
    pairing <LL|RR|LR> <run|skipped> <count>
    match <LL|RR|LR> <a> <b> <d1> <d2>
    end <seq>

``desc`` lines appear only with ``--descriptors``. Keypoint lines are sorted by
camera, then j, and descriptor lines the same way. The three ``pairing``
lines come next, LL, RR and LR, and then every ``match`` line, sorted by
pairing in the same order and then by a. The matches of a pairing are
therefore not next to its ``pairing`` line. A missing PGM for one camera
means that camera is lost for that pair.

Each field maps onto the result record. ``left`` and ``right`` are the
present bits. ``prev_left`` and ``prev_right`` are the previous sequence
numbers, printed as ``-`` where the record holds 0xFFFF_FFFF, that is for an
absent camera and for a camera without a previous frame. The other lines are
the keypoint, descriptor and pairing sections, whose ``count`` is the match
count of the section's end word.
