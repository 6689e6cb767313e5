Dhanbad-L1D interface
=====================

Dhanbad-L1D is the 8 KB two-way write-back data cache of the lockstep core pair.
This document specifies what is seen at its ports and registers. The internal
structure is described in the specification.

Ports
-----

Every port is synchronous to the clock named in its group. Outputs are driven from
registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 75 MHz
   * - ``rst_core_n``
     - in
     - 1
     -
     - core-domain reset, active low, asserted asynchronously
   * - ``clk_axi``
     - in
     - 1
     -
     - AXI clock, 50 MHz, asynchronous to ``clk_core``
   * - ``rst_axi_n``
     - in
     - 1
     -
     - AXI-domain reset, active low, asserted asynchronously
   * - ``core_req_valid``
     - in
     - 1
     - ``clk_core``
     - request valid
   * - ``core_req_ready``
     - out
     - 1
     - ``clk_core``
     - request can be accepted
   * - ``core_req_op``
     - in
     - 2
     - ``clk_core``
     - 0 load, 1 store, 2 configuration write, 3 configuration read
   * - ``core_req_addr``
     - in
     - 32
     - ``clk_core``
     - byte address; bits 1:0 are ignored
   * - ``core_req_be``
     - in
     - 4
     - ``clk_core``
     - byte enables of a store; ignored for other operations
   * - ``core_req_wdata``
     - in
     - 32
     - ``clk_core``
     - store or configuration data
   * - ``core_req_tag``
     - in
     - 4
     - ``clk_core``
     - request tag, returned with the response of a load or configuration read
   * - ``core_rsp_valid``
     - out
     - 1
     - ``clk_core``
     - response valid for one cycle; the core cannot stall it
   * - ``core_rsp_tag``
     - out
     - 4
     - ``clk_core``
     - tag of the request being answered
   * - ``core_rsp_rdata``
     - out
     - 32
     - ``clk_core``
     - load data or register value
   * - ``core_rsp_err``
     - out
     - 1
     - ``clk_core``
     - uncorrectable ECC error or AXI error response on this load
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - 
     - 
     - ``clk_axi``
     - AXI4 master, 64-bit data, 32-bit address, 3-bit IDs (see AXI master)
   * - ``sm_ecc_corr``
     - out
     - 1
     - ``clk_core``
     - pulse of one cycle for each correctable error found on a read
   * - ``sm_ecc_uncorr``
     - out
     - 1
     - ``clk_core``
     - pulse of one cycle for each uncorrectable error found on a read
   * - ``sm_mismatch``
     - out
     - 2
     - ``clk_core``
     - lockstep result as a two-rail code: 2'b01 no mismatch, 2'b10 mismatch
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode; 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - ``clk_core``, ``clk_axi``
     - scan shift enable; 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - both
     - scan chains 0 to 3 on ``clk_core``, 4 to 7 on ``clk_axi``

Core port
---------

A request is transferred at a rising edge of ``clk_core`` at which both
``core_req_valid`` and ``core_req_ready`` are high. ``core_req_ready`` depends on
internal state only, never on ``core_req_valid``. While ``core_req_valid`` is high
and ``core_req_ready`` is low, the core must hold the request unchanged.

Loads return the whole 32-bit word at ``core_req_addr[31:2]``. Stores write the
bytes selected by ``core_req_be``. A store with no byte enabled is accepted and has
no effect, and it issues no AXI write even while the cache is disabled. Stores
and configuration writes have no response. Loads and
configuration reads each get exactly one response, which carries the request's tag.
``core_rsp_tag``, ``core_rsp_rdata`` and ``core_rsp_err`` are unspecified while
``core_rsp_valid`` is low, and ``core_rsp_rdata`` is unspecified when
``core_rsp_err`` is high.
Responses can arrive in any order. The core must keep the tags of outstanding loads
and configuration reads unique.

A load that hits in the cache, or whose bytes are all held by the store buffer, the
lookup pipeline or the miss buffer, is answered in the fourth cycle after the cycle
in which it was accepted, unless an older access to the same line is being
replayed (see Outcome where requests meet). A configuration read is answered with
the same latency.
A load that misses is answered when its line is filled, or when its uncached read
completes. Hits sustain one accepted access per cycle while no buffer is full.

Outcome where requests meet
---------------------------

Order of acceptance at the core port is program order. The following rules hold.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - load after a store to the same word
     - each byte is the youngest older store's byte, whether the store is in the
       store buffer, the pipeline, the miss buffer or the array
   * - store after a load to the same word, the load waiting for a fill
     - the load returns the value before the store
   * - two stores to the same byte
     - the younger one's value is kept
   * - request behind an older access to the same line that is replayed (for
       example a miss that waits for a free miss-buffer entry)
     - the younger access is handled after the replayed one. A load behind it
       is replayed too, even if older stores hold all its bytes
   * - load while its word is being drained, corrected or filled
     - same result as if each earlier store had been written to the array first
   * - two loads
     - their responses may come in either order
   * - a fill's response and a hit's response in the same cycle
     - the hit is answered first; the fill's response waits
   * - configuration write to ``CTRL`` that changes ``enable``
     - every earlier access completes first (see Enable and disable)
   * - configuration write to ``CTRL`` that leaves ``enable`` unchanged
     - later requests wait until it has passed stage D. Earlier misses can
       complete after it
   * - configuration write to ``INJECT``
     - applies to the first data or tag write issued after it reaches stage D; that
       write can belong to an older store that is still draining
   * - configuration read
     - returns the register after every earlier configuration write
   * - uncached load after an uncached store
     - the load is issued on AXI after the store's write response

Configuration registers
-----------------------

Configuration writes and reads select a register with ``core_req_addr[4:2]``
and ignore the address bits above bit 4. Writes use the whole
``core_req_wdata`` and ignore ``core_req_be``. Unmapped registers, and bits not
listed below, read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - index
     - name
     - bits
     - reset
     - function
   * - 0
     - ``CTRL``
     - [0] ``enable``
     - 0
     - cache enable
   * - 1
     - ``LOCK``
     - [1:0] ``way_lock``
     - 0
     - Bit i locks way i. A locked way is not chosen as the victim of a miss
       that reaches stage D after the write, and with both ways locked such a
       miss is an uncached access. Hits in a locked way are served
   * - 2
     - ``INJECT``
     - [0] ``data_arm``, [1] ``tag_arm``, [14:8] ``check_flip``, [20:16]
       ``bit_index``, [21] ``bit_flip``
     - 0
     - error injection, described below
   * - 3
     - ``ERR_STATUS``
     - [0] ``corrected``, [1] ``uncorrectable``, [2] ``axi_error``, [3]
       ``on_tag``, [4] ``way``, [14:8] ``syndrome``
     - 0
     - ``corrected``, ``uncorrectable`` and ``axi_error`` are sticky.
       ``on_tag``, ``way`` and ``syndrome`` describe the last captured error. A
       write clears ``ERR_STATUS`` and leaves ``ERR_ADDR``
   * - 4
     - ``ERR_ADDR``
     - [31:0]
     - 0
     - word-aligned byte address of the last captured ECC error; read only
   * - 5
     - ``INFO``
     - [3:0] ``miss_depth``
     - ``MISS_DEPTH``
     - read only

Error injection
~~~~~~~~~~~~~~~

When ``data_arm`` is set, the word written by the next drain operation issued
while it is set, or by the next fill row write, whichever comes first, is written with ``check_flip`` XORed into its seven check bits and, if
``bit_flip`` is set, data bit ``bit_index`` inverted. When ``tag_arm`` is set, the
next tag write of any kind is changed in the same way, including the
invalidation of a victim and the write that marks a line dirty, where ``bit_index`` counts over the 22
bits of tag, valid and dirty (values 22 to 31 flip nothing). A sweep writes
both tags of a set at once, and only the way-0 tag is changed. Each arm bit is
cleared by hardware when its write has been made. A fill writes its words in
order from word 0, so a data arm set before a fill's first row write and taken
by that fill changes word 0. One flipped bit gives a correctable error on a later
read, and two give an uncorrectable one.

Errors
~~~~~~

A single-bit error in a data word, its check bits or a tag is corrected on every
read path. The corrected value is used, ``sm_ecc_corr`` pulses once, the error is
captured in ``ERR_STATUS`` and ``ERR_ADDR``, and the word or tag is rewritten.
Each error found on a read gives one pulse. Errors found in the same cycle pulse
in later cycles, and the rewrite of a corrected word does not pulse again. A
load that reads an uncorrectable data word is answered with ``core_rsp_err`` high,
``sm_ecc_uncorr`` pulses, and the error is captured. A store merged into an
uncorrectable word leaves it uncorrectable, so later loads see the error too. An
uncorrectable tag makes its whole set unusable until the next core reset or
disable sweep. A load to the set gets ``core_rsp_err`` and a store to it is
discarded, and ``sm_ecc_uncorr`` pulses for each such access.

An AXI error response (``SLVERR`` or ``DECERR``) on a fill answers every load
waiting for that line with ``core_rsp_err`` high, discards the stores merged into
the line, leaves the line unallocated and sets ``axi_error``. On an uncached load
it gives ``core_rsp_err`` and sets ``axi_error``. On a write-back or uncached
store it sets ``axi_error`` only.

Enable and disable
------------------

After reset the cache is disabled. While it is disabled, every load and store is
an uncached access: a single-beat AXI read or write of four bytes, issued in
acceptance order, one at a time. ``core_req_ready`` is low while an uncached access
is outstanding, and a store is complete at its write response.

A configuration write to ``CTRL`` that changes ``enable`` holds ``core_req_ready``
low until the store, miss and write-back buffers are empty and every AXI write,
uncached stores and write-backs included, has had its response. Disabling then
writes back every dirty line and invalidates every line, still with
``core_req_ready`` low. A write that leaves ``enable`` unchanged changes nothing,
but it still holds ``core_req_ready`` low for a few cycles while it is
processed.

AXI master
----------

.. list-table::
   :header-rows: 1

   * - transfer
     - ID
     - length and size
     - notes
   * - line fill
     - miss-buffer entry, 0 to ``MISS_DEPTH`` - 1
     - 2 beats of 8 bytes, ``INCR``
     - address aligned to 16 bytes
   * - write-back
     - 0 or 1, the write-back entry
     - 2 beats of 8 bytes, ``INCR``, all strobes high
     - address aligned to 16 bytes
   * - uncached read
     - 7
     - 1 beat of 4 bytes
     - data in the lane of ``axi_araddr[2]``
   * - uncached write
     - 7
     - 1 beat of 4 bytes
     - strobes from ``core_req_be`` in the lane of ``axi_awaddr[2]``

Read data may return in any order between IDs. ``axi_rready`` and ``axi_bready``
are low while the crossing FIFO behind them holds three of its four entries, and
the block drives no other AXI burst type. A write address can be issued before
the previous burst's data has been sent. Write data follows the order of the
write addresses, and the beats of two bursts are never interleaved.

Resets
------

Each reset must be held low for at least 100 ns, which covers five ``clk_axi``
cycles and seven ``clk_core`` cycles. While a domain is in reset, no port behind it
accepts a transfer: ``core_req_ready`` is low during a core reset, and
``axi_awvalid``, ``axi_wvalid``, ``axi_arvalid``, ``axi_rready`` and
``axi_bready`` are low during an AXI reset.

A core reset alone discards the cache content and every request in flight. No
response is given for a request accepted before it. After it, the core domain
invalidates every tag in a sweep of 256 cycles with ``core_req_ready`` low, and
the cache is disabled. The AXI side completes the bursts that it has started
(remaining write beats go out with all strobes low) and drops their results.
It issues no new AXI request until every response to a transaction issued
before the reset has arrived, an address still offered at the reset included.

An AXI reset alone keeps every miss-buffer and write-back entry. Hits and buffer
hits continue while no buffer is full. Once the AXI domain is out of reset, every
transaction that had no completion is issued again, and a fill's beats received
before the reset are discarded.

In ``scan_mode`` both resets come straight from their pins and every macro is
deselected.
