gpm_refine interface
====================

This note specifies what is seen at the ports and registers of gpm_refine, fully enough to verify the block from it.
The job format, the arithmetic and the record format are in :doc:`plan`.
All signals are active high unless their names end in ``_n``, and every input is sampled on the rising edge of its clock.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - clk_core
     - in
     - 1
     -
     - west
     - core clock, 1.125 GHz (1.25 GHz in the fast grade)
   * - clk_cfg
     - in
     - 1
     -
     - west
     - register clock, clk_core's source divided by two
   * - rst_core_n
     - in
     - 1
     - clk_core
     - west
     - synchronous reset of the core domain
   * - job_valid
     - in
     - 1
     - clk_core
     - west
     - job beat valid
   * - job_ready
     - out
     - 1
     - clk_core
     - west
     - job beat accepted when both are high
   * - job_data
     - in
     - 128
     - clk_core
     - west
     - job beat
   * - job_last
     - in
     - 1
     - clk_core
     - west
     - last beat of a CU
   * - scan_en
     - in
     - 1
     - both
     - west
     - scan shift enable, 0 in functional mode
   * - scan_in
     - in
     - 8
     - both
     - west
     - chain inputs; chain 0 is on clk_cfg
   * - scan_out
     - out
     - 8
     - both
     - west
     - chain outputs
   * - rst_cfg_n
     - in
     - 1
     - clk_cfg
     - east
     - synchronous reset of the register domain
   * - s_axi_aw*, s_axi_w*, s_axi_b*, s_axi_ar*, s_axi_r*
     - 
     - 
     - clk_cfg
     - east
     - AXI4-Lite slave: awaddr and araddr 12 bits, wdata and rdata 32 bits, wstrb 4 bits, bresp and rresp 2 bits, with valid and ready on each channel
   * - chain_s_valid
     - in
     - 1
     - clk_core
     - south
     - record from the south neighbor
   * - chain_s_data
     - in
     - 64
     - clk_core
     - south
     - the record
   * - chain_s_credit
     - out
     - 1
     - clk_core
     - south
     - one credit returned to the south neighbor for each cycle that it is high
   * - chain_n_valid
     - out
     - 1
     - clk_core
     - north
     - record to the north neighbor
   * - chain_n_data
     - out
     - 64
     - clk_core
     - north
     - the record
   * - chain_n_credit
     - in
     - 1
     - clk_core
     - north
     - one credit from the north neighbor for each cycle that it is high

The scan ports are inert in functional mode and in the RTL, where scan_out is tied low.
The flow connects them to the chains.

Job stream
----------

A beat is transferred in each clk_core cycle in which job_valid and job_ready are both high.
Once the sender raises job_valid it holds job_valid, job_data and job_last stable until the beat is transferred.
job_ready can fall in any cycle without a transfer, and the sender must not wait for job_ready before raising job_valid.
Apart from the cycles of a reset and those after it given below, job_ready is high for the first beat of a CU whenever a descriptor slot is free, and for every later descriptor and source beat and every prediction beat after the first.

The block accepts the descriptor and source of a CU while the CU before it is still being evaluated or refined, because both have double buffers.
It takes the predictions of a CU only after the CU before it has finished its refinement, so job_ready stays low at the first prediction beat until then.
A CU with an illegal size waits only for a descriptor slot, which keeps its error record in CU order, and is then consumed at full rate through its job_last.
In a sustained stream of 16x16 CUs, with job_valid always high and credits always available, a record leaves at most 2,400 cycles after the previous one, and the first record at most 2,400 cycles after the first beat.
A CU of any size offered alone, with credits available, has its record at most 2,400 cycles after its first beat.

There are two descriptor slots, and a CU holds its slot until its record has left on chain_n.
When both are held, the next descriptor waits, and job_ready rises for it in the cycle after the record of the earlier of the two CUs is on chain_n.
A record that waits for a credit therefore holds back the descriptor of the second CU after it, but not the predictions of the CU right after it, which wait only for the refinement.

After rst_core_n, the first beat that the block accepts is taken as a descriptor.
The core logic is in reset from the fourth clk_core edge that samples rst_core_n low.
job_ready falls at the third such edge, so it is low in the cycle that ends at the fourth and in every cycle of the reset.
A beat can therefore still be accepted at the first three edges that sample rst_core_n low, and is dropped with the CU in flight.
After the reset, job_ready is high from the cycle after the seventh clk_core edge that samples rst_core_n high.

Result chain
------------

The chain carries 64-bit records from south to north through every instance of a column to a collector at its north end.
A record is transferred in a cycle in which chain_n_valid is high, and the sender must hold a credit for it.

Credits
~~~~~~~

- The credit counter for the north neighbor resets to zero, counts one for each cycle in which chain_n_credit is high, and counts down by one for each record sent. After a reset it counts chain_n_credit from the cycle that ends at the fourth clk_core edge that samples rst_core_n high. The block sends only while it holds a credit.
- A credit is held from the second cycle after the one in which chain_n_credit carries it.
- The receive FIFO holds eight records. After a reset, chain_s_credit is high in the eight cycles after the 36th clk_core edge that samples rst_core_n high, which grants the south neighbor its eight credits. After that the block returns one credit each time a record leaves the FIFO.
- chain_s_credit falls at the third clk_core edge that samples rst_core_n low, so it is low in the cycle that ends at the fourth, at which the core logic's reset takes effect, and in every cycle of the reset. chain_n_valid falls at that fourth edge, and chain_s_valid is ignored from then until the first credit has been granted.
- The first grant comes late enough to cover a difference of up to 16 cycles between the releases of rst_core_n at neighboring instances, which :doc:`integration` requires. A credit granted while the south neighbor is still in reset would be lost for good and would hang the column.

Priority and latency
~~~~~~~~~~~~~~~~~~~~

Records from the south have strict priority over the local record.
The local record is loaded into the north output register only in a cycle in which the FIFO is empty, the south input register holds nothing and a credit is held, and is on chain_n in the next cycle.
A record on chain_s in cycle c is on chain_n in cycle c + 3 whenever a credit is held in cycle c + 2.
A passing record that is on chain_s in the cycle in which the local record is loaded goes after it, and waits for another credit when the local record took the last one.
Passing records keep their order, and local records keep theirs.
While no credit is held, the local record waits in the block, and passing records wait in the FIFO and then at the south neighbor, which gets no credit back until a record has left the FIFO.
The chain_n outputs and the chain_s inputs are registered at the pins.

Registers
---------

The registers are on clk_cfg, behind an AXI4-Lite slave with a 12-bit byte address.
Address bits 1:0 are ignored, unmapped addresses read 0 and ignore writes, and every response is OKAY (0).
A write updates only the bytes whose wstrb bit is set.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
     - A read returns
   * - 0x000
     - ID
     - RO
     - fixed
     - block identifier, 0x47504D03 from the ECO of release 1.4 on, 0x47504D02 from release 1.1 to the 1.4 base, 0x47504D01 in release 1.0
     - the identifier
   * - 0x004
     - STATUS
     - W1C, RO
     - 0
     - bit 0 FRAME_ERR (W1C), set when an error record is produced, cleared by writing 1; bit 1 BUSY (RO), high while the block holds a CU
     - FRAME_ERR in bit 0, BUSY in bit 1, 0 in the other bits
   * - 0x008
     - LAMBDA
     - RW
     - 0
     - bits 15:0 of the staging set, the Lagrange multiplier in units of 1/256
     - the staged value, 0 in bits 31:16
   * - 0x00C
     - COMMIT
     - WO
     - 0
     - a write of 1 to bit 0, with wstrb[0] set, copies the staging set into the active set; other bits are ignored
     - 0
   * - 0x010 to 0x01C
     - SPLIT_BITS0 to 3
     - RW
     - 0
     - staging set; byte b of SPLIT_BITSi is the rate of shortlist position 4i + b
     - the staged value
   * - 0x020 to 0x02C
     - OFFSET_BITS0 to 3
     - RW
     - 0
     - staging set; byte b of OFFSET_BITSi is the rate of offset 4i + b, and only byte 0 of OFFSET_BITS3 (offset 12) exists
     - the staged value, 0 in bytes 1 to 3 of OFFSET_BITS3
   * - 0x030
     - RECORDS
     - RO
     - 0
     - the number of local records, result and error records, that this instance has sent on chain_n, modulo 2^32; passing records are not counted
     - the count
   * - 0x034
     - ERRORS
     - RO
     - 0
     - bits 15:0 the number of error records that this instance has sent on chain_n, held at 65,535 once reached; bits 31:16 the tag of the last error record sent, 0 before the first
     - the count and the tag

FRAME_ERR is set after the beat that shows the fault has been accepted and before the error record leaves on chain_n. For an error CU that rst_core_n drops before its record leaves, FRAME_ERR may or may not be set. It keeps its value through rst_core_n and is cleared by rst_cfg_n.

RECORDS and ERRORS exist from release 1.1 on, which ID 0x47504D02 tells apart from release 1.0 (0x47504D01), where 0x030 and 0x034 are unmapped and read 0.
Writes to them are ignored.

BUSY and ID 0x47504D03 exist from the ECO of release 1.4 on.
The 1.4 base reads ID 0x47504D02 and 0 in bit 1 of STATUS, as 1.3 does.

Record counters
~~~~~~~~~~~~~~~

A record is transferred at the clk_core edge that ends a cycle in which chain_n_valid is high, the edge at which the north neighbor samples it.
RECORDS and ERRORS count the block's own records, result and error records, at their transfer edges. Records from the south that the block passes on are not counted.
An error record also adds one to bits 15:0 of ERRORS unless they hold 65,535, and writes its tag (record bits 63:48) into bits 31:16 at the same edge.
RECORDS wraps from 2^32 - 1 to 0.

The counters are on clk_core and keep their values through rst_core_n.
rst_cfg_n clears them at every clk_core edge after the third clk_cfg edge that samples it low, through the third clk_cfg edge that samples it high again.
Counting restarts at the next clk_core edge.

After power-up or a scan test, rst_core_n must be asserted no later than rst_cfg_n is released, so that no record of a core in an unknown state is counted.
Until a release of rst_cfg_n after that, RECORDS, ERRORS and FRAME_ERR are undefined.

Busy status
~~~~~~~~~~~

BUSY tells the host whether the block still holds work that it has not finished.
The block holds a CU from the clk_core edge that accepts the CU's first beat to the transfer edge of the CU's own record, result or error.
BUSY is high while it holds at least one CU.
The transfer edge is the one defined under Record counters, the edge that ends a cycle in which chain_n_valid is high with the record, so BUSY falls at the edge at which RECORDS counts the last record.
Records from the south never affect BUSY, whether they wait in the FIFO or are on chain_n.

At the ports, the number of CUs held changes at these clk_core edges:

- It goes up by one at an edge at which job_valid and job_ready are high and the beat is a first beat, which is the first beat accepted after rst_core_n or after a beat accepted with job_last high.
- It goes down by one at an edge that ends a cycle in which chain_n_valid is high with a local record.

Both can happen at one edge, and BUSY then stays high.
An error CU is held like any other.
A CU with an illegal size or a late job_last can send its error record before its job_last is accepted.
It is no longer held from that record's transfer edge, while its remaining beats are consumed and discarded, and the beat after its job_last is the first beat of the next CU.

BUSY is taken from registers of the core domain without a synchronizer, as FRAME_ERR and the counters are, because every clk_cfg edge is also a clk_core edge.
A read returns BUSY as it was in the clk_core cycle that ends at the read's AR handshake edge.
A read whose handshake is at the edge at which BUSY rises therefore returns 0, one at the edge at which BUSY falls returns 1, and a read at the next clk_cfg edge after either returns the new value.

BUSY is read-only.
A write to STATUS acts only on FRAME_ERR, so a 1 in bit 1 is ignored whatever the other bits hold.

The resets act on BUSY as follows:

- rst_core_n drops every CU that the block holds, with no record. The fourth clk_core edge that samples rst_core_n low clears BUSY, and it stays 0 until the first beat accepted after the reset. A beat accepted at one of the three edges before it raises BUSY until then, and is dropped with the rest. No beat is accepted at that edge, because job_ready is low in the cycle that it ends.
- rst_cfg_n leaves BUSY and the CUs untouched. The first read that the slave accepts after rst_cfg_n returns the core's BUSY, as any other read does.
- After power-up or a scan test, BUSY is undefined until rst_core_n has cleared it.

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

- The slave holds one write and one read at a time. awready is high when no write address is held and no write response is pending, and wready likewise for write data.
- The address and the data can come in either order, or together. The write takes effect at the clk_cfg edge at which the later of the two handshakes completes, and bvalid rises at that edge and stays high until bready.
- arready is high when no read response is pending. The read data are taken at the edge of the AR handshake, and rvalid rises at it and stays high until rready.
- Requests that meet at one edge, such as a read and a write of one register, are in Where requests meet below.
- The register logic is in reset from the fourth clk_cfg edge that samples rst_cfg_n low. awready, wready and arready fall at the third such edge, so they are low in the cycle that ends at the fourth and in every cycle of the reset, and no handshake completes at that edge. bvalid and rvalid fall at the fourth edge.
- After the reset, awready, wready and arready are high from the clk_cfg cycle after the fourth clk_cfg edge that samples rst_cfg_n high, and follow the rules above from then.

Staging, commit and snapshot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

LAMBDA, SPLIT_BITS and OFFSET_BITS are held twice, as a staging set and an active set, both on clk_cfg.
AXI writes and reads reach only the staging set, so the host can rewrite it over as many writes as it needs while CUs go on.
A write to COMMIT copies the whole staging set into the active set at the clk_cfg edge at which the write takes effect, as described under AXI4-Lite behaviour.
A write to COMMIT with wstrb[0] clear or with bit 0 at 0 changes nothing.

The active set is copied into a CU's descriptor slot at the clk_core edge that accepts the CU's second descriptor beat, and the CU's costs use that copy.
Every CU therefore uses a whole set, either the one active before a commit or the one after it, and never a mix of the two.
A CU already accepted, including one being refined, keeps its copy through staging writes, commits and rst_cfg_n.

A commit takes effect on a clk_cfg edge, which is also a clk_core edge. For the CU whose second descriptor beat is accepted at clk_core edge e:

.. list-table::
   :header-rows: 1

   * - Commit takes effect at
     - The CU copies
   * - e - 1 or earlier
     - the new set
   * - e
     - the old set
   * - e + 1 or later
     - the old set

Each reset acts on the two sets as follows:

- rst_cfg_n sets the staging and the active set to 0 at the fourth clk_cfg edge that samples it low, the edge at which bvalid and rvalid fall. A CU whose second descriptor beat is accepted after that edge copies zeros until the next commit.
- rst_core_n changes neither set.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI write and read of one register at one edge
     - the read returns the value before the write
   * - AW before W, W before AW, or both together
     - the same write, taking effect when the later one is accepted
   * - write of 1 to FRAME_ERR at the edge at which an error sets it
     - FRAME_ERR stays set
   * - source write for the next CU against a read of the source macro for the current CU
     - the write takes the port and the read waits one cycle; no result changes
   * - passing record at the FIFO head and a local record waiting
     - the passing record goes first
   * - staging writes while CUs are accepted, with no commit
     - no CU changes; reads return the staged values
   * - commit during a running CU
     - the running CU keeps its copy; the new set applies from the next CU whose second descriptor beat is accepted after the commit's edge
   * - commit at the edge that accepts a second descriptor beat
     - that CU copies the set from before the commit
   * - error record of a later CU ready while an earlier CU is being refined
     - the records leave in CU order, so the error record waits
   * - AR handshake of RECORDS or ERRORS at the transfer edge of a local record
     - the read returns the value before the record; a record transferred one clk_core edge earlier is in the value read
   * - local record transferred at a clk_core edge at which rst_cfg_n clears the counters
     - the record is not counted and its tag is not kept
   * - local record transferred at the first clk_core edge after the last clearing edge
     - RECORDS reads 1, and for an error record ERRORS reads 1 with its tag
   * - error record when bits 15:0 of ERRORS hold 65,535
     - bits 15:0 stay at 65,535, bits 31:16 take the record's tag, and RECORDS counts it
   * - write to RECORDS or ERRORS at the edge of a read of it
     - the write is ignored and the read returns the count
   * - AR handshake of STATUS at the edge that accepts the first beat of a CU while none is held
     - the read returns BUSY at 0; a read at the next clk_cfg edge returns 1
   * - AR handshake of STATUS at the transfer edge of the record of the only CU held
     - the read returns BUSY at 1; a read at the next clk_cfg edge returns 0
   * - first beat of a CU accepted at the transfer edge of the record of the only CU held
     - BUSY stays high
   * - passing records on chain_n while no CU is held
     - BUSY stays low
   * - write of 1 to bit 1 of STATUS
     - BUSY is unchanged, and FRAME_ERR is cleared only if bit 0 is also 1

Wide derivative
---------------

gpm_refine_wide has the ports, registers, records and cycle counts of the 1.4 ECO, so everything above holds for it unchanged.
Inside, each side's prediction tiles are in one 256x256 macro without a write mask, whose wrapper holds the first half of a tile and writes the whole word with the second.
Nothing of this can be seen at the ports, and the cases below are given for verification.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - half 0 and half 1 of a tile with idle cycles between them
     - the macro is written once, with the whole tile, at half 1
   * - read of a word whose half 0 is held
     - never issued, because tile reads and prediction writes never overlap; the macro would return its old word in both halves
   * - any access of a macro between a half-0 write and its half-1 write
     - never issued, and both halves always carry the same address; a check in the wrapper fails an RTL simulation on either
   * - core reset between the two halves of a tile
     - the held half is never written; the macro keeps its old word, and the next CU writes every tile in full before reading it, so its record equals the model's
   * - framing error with a half held
     - the same as a reset between the halves: the next CU overwrites the held half
