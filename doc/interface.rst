Banting-disp interface
======================

This is what the block shows at its ports and in its ring registers. A testbench
and a reference model are written from it alone. The pipeline inside is in the
specification, and timing budgets are in the constraints.

Every core-clock port is sampled or driven on the rising edge of ``clk``. Ring
ports use ``ring_clk``. Bit 0 is the least significant bit of every field. The
instruction word is given in the same little-endian numbering, so the Power ISA
primary opcode is ``instr[31:26]`` (IBM bits 0 to 5).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 1.111 ns
   * - ``ring_clk``
     - in
     - 1
     - Ring clock, 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, active low, asserted asynchronously
   * - ``fetch_valid``
     - in
     - 1
     - A fetch group is offered
   * - ``fetch_ready``
     - out
     - 1
     - The buffer takes a fetch group in this cycle
   * - ``fetch_addr``
     - in
     - 64
     - Address of slot 0 of the fetch group. Slot i is at ``fetch_addr + 4*i``
   * - ``fetch_slot_valid``
     - in
     - 8
     - Bit i is set when slot i holds an instruction
   * - ``fetch_instr``
     - in
     - 256
     - Instruction of slot i in bits ``[32*i+31:32*i]``
   * - ``fetch_predecode``
     - in
     - 64
     - Predecode byte of slot i in bits ``[8*i+7:8*i]``
   * - ``rename_valid``
     - out
     - 1
     - A group is on the rename port in this cycle
   * - ``rename_tag``
     - out
     - 7
     - The group's tag. Bits 5:0 are its completion table entry
   * - ``rename_slot_valid``
     - out
     - 5
     - Bit j is set when slot j holds an operation
   * - ``rename_op``
     - out
     - 500
     - Operation of slot j in bits ``[100*j+99:100*j]``. Empty slots are zero
   * - ``rename_credit``
     - in
     - 1
     - Rename returns one credit in each cycle in which this is high
   * - ``finish_valid``
     - in
     - 8
     - Finish report i is valid
   * - ``finish_tag``
     - in
     - 48
     - Completion table entry of report i (bits 5:0 of the group's tag) in bits ``[6*i+5:6*i]``
   * - ``finish_slot``
     - in
     - 24
     - Slot of report i in bits ``[3*i+2:3*i]``
   * - ``flush_valid``
     - in
     - 1
     - A flush in this cycle
   * - ``flush_tag``
     - in
     - 7
     - Tag of the oldest group to discard
   * - ``commit_valid``
     - out
     - 1
     - A group commits
   * - ``commit_tag``
     - out
     - 7
     - Its tag
   * - ``commit_record``
     - out
     - 256
     - Its group record
   * - ``ring_in_valid``
     - in
     - 1
     - A ring beat arrives
   * - ``ring_in_data``
     - in
     - 16
     - The beat
   * - ``ring_station_id``
     - in
     - 5
     - This station's number on the ring, a static strap
   * - ``ring_out_valid``
     - out
     - 1
     - A ring beat leaves
   * - ``ring_out_data``
     - out
     - 16
     - The beat
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional operation
   * - ``scan_mode``
     - in
     - 1
     - Scan mode, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs. Chains 0 to 14 are on ``clk``, chain 15 on ``ring_clk``
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs

Fetch port
----------

A fetch group is transferred in every cycle in which ``fetch_valid`` and
``fetch_ready`` are both high. ``fetch_ready`` comes from a register and does not
depend on ``fetch_valid`` in the same cycle. The instruction buffer holds 64 fetch
groups. ``fetch_ready`` is high whenever fewer than 64 fetch groups are held or
on their way in, so with ``fetch_valid`` held high and nothing leaving, exactly
64 transfers are taken and then ``fetch_ready`` stays low. A fetch group leaves
the buffer when the group former has passed its last slot.

The valid slots of a fetch group are normally contiguous, but any pattern is
accepted. An invalid slot is skipped. A fetch group with no valid slot is
taken and dropped.

Predecode byte
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - class
     - Issue class: 0 fixed-point, 1 load, 2 store, 3 branch, 4 floating-point, 5 condition register, 6 system, 7 other
   * - 3
     - cracked
     - The instruction becomes two operations
   * - 4
     - microcoded
     - The instruction is expanded by the microcode sequencer
   * - 5
     - group end
     - The instruction closes its group
   * - 6
     - taken
     - A branch predicted taken. Copied into the operations
   * - 7
     - fault
     - The fetch of this instruction faulted. Copied into the operations

The microcoded bit overrides the other rule bits. A branch is an instruction of
class 3 that is not microcoded, and the cracked bit is ignored on a branch.

Group rules
-----------

The group former looks at up to ``DECODE_LANES`` candidates in program order,
starting at the oldest instruction not yet grouped (the head). Candidates come
only from fetch groups that have already been read into the former's window of
two fetch groups, so a group can be cut short at the end of the data that has
arrived. With an empty buffer and no stall, a fetch group transferred in cycle t
is in the window from cycle t + 4. Otherwise the time a fetch group enters the
window depends on the buffer's row refill, so where a group is cut at the end of
the window is free, and only the rules below are fixed. In a cycle in which a
rename credit and a free completion table entry
are both available, the former takes the longest run of candidates from the head
that obeys the rules below, and sends it as one group if it holds at least one
operation. The head then moves past the run. In a cycle without a credit or a
free entry the head does not move.

The candidates are taken in order, and the run stops before the first candidate
that breaks a rule.

- A valid instruction gives one operation, or two when it is cracked. An invalid
  slot gives none, and is taken into the run unless the run is already closed.
- A group holds at most 5 operations.
- A group holds at most 2 load operations (class 1), 2 store operations (class 2)
  and 4 fixed-point operations (class 0). The second operation of a cracked
  instruction is fixed-point.
- A cracked instruction's two operations are in the same group, in adjacent slots.
- A branch is legal when at most 4 operations come before it in the group. It is
  placed in slot 4 and closes the group. The slots between the last earlier
  operation and slot 4 are empty. A branch that is not legal starts the next group.
- A group-ending instruction closes its group.
- A microcoded instruction never joins a group. It stops the run before it, and
  when it is at the head, the sequencer sends its operations instead (see
  `Microcode sequencer`_). The head then moves past it.

Operations fill the slots from slot 0 in program order, except a branch, which
always takes slot 4. Example: ``addi``, ``lwzu`` (cracked), ``bc`` give slots 0
(``addi``), 1 and 2 (the load and the address update), 3 empty and 4 (``bc``).
Example: ``lwzu``, ``lwzu``, ``bc`` fill slots 0 to 3 with the two pairs and put
``bc`` in slot 4, since four operations come before it. Example: ``addi``,
``lwzu``, ``lwzu``, ``bc`` fill slots 0 to 4 and leave ``bc`` to the next group,
where it stands alone in slot 4.

Rename port
-----------

A group is sent as one cycle of ``rename_valid`` with its tag, slot valid bits and
operations. The block holds a credit count that is 8 after reset. Sending a group
takes a credit, and each cycle with ``rename_credit`` high returns one, so at
most 8 groups are ever outstanding at rename. Rename must return one credit for
every group that appears on its port, including a group that it drops because of
a flush. Rename returns a group's credit at the earliest in the cycle after the
group is on its port, and never more credits than groups it has received.

A tag has 7 bits. Bits 5:0 are the group's completion table entry, and bit 6
changes each time the entries wrap around. Tags are given out in order, 0, 1,
..., 127, 0, and after a flush continue from the flush tag (see `Flush`_). Two
groups 64 tags apart use the same entry and differ in bit 6, so a flush can tell
the oldest of 64 groups in flight from the tag after the youngest.

Latency
~~~~~~~

With an empty buffer, credits, free entries and no flush, an instruction that is
transferred in cycle 0 reaches the rename port in cycle 6, or in cycle 7 when
its slot is at or beyond ``DECODE_LANES`` and only invalid slots come before it
in its fetch group. The limit is 10.
Throughput is one group of up to 5 operations per cycle.

Operation format
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - class
     - Issue class
   * - 4:3
     - kind
     - 0 plain, 1 first operation of a cracked instruction, 2 address update of a cracked instruction, 3 from the sequencer
   * - 12:5
     - func
     - Function code (see `Decode`_)
   * - 20:13
     - dst
     - Destination register specifier
   * - 28:21
     - src_a
     - First source register specifier
   * - 36:29
     - src_b
     - Second source register specifier
   * - 44:37
     - src_c
     - Third source register specifier
   * - 70:45
     - imm
     - Immediate field, zero-extended
   * - 71
     - imm_valid
     - The operation has an immediate
   * - 73:72
     - size
     - Memory access size: 0 byte, 1 halfword, 2 word, 3 doubleword
   * - 74
     - algebraic
     - The load sign-extends
   * - 75
     - reverse
     - The access is byte-reversed
   * - 76
     - rc
     - Record form
   * - 77
     - oe
     - Overflow enable
   * - 78
     - lk
     - Link
   * - 79
     - aa
     - Absolute address
   * - 80
     - taken
     - Predicted taken, from the predecode byte
   * - 81
     - fault
     - Fetch fault, from the predecode byte
   * - 82
     - row
     - 0 when the instruction is in the group's first fetch group, 1 in the second
   * - 85:83
     - slot
     - The instruction's slot in its fetch group
   * - 92:86
     - offset
     - Byte offset of a sequencer access
   * - 94:93
     - bytes
     - Bytes moved by the last access of ``lswi`` or ``stswi``, 0 for a full word
   * - 99:95
     - bo
     - BO field of a conditional branch

A register specifier is 8 bits: bit 7 valid, bits 6:5 file, bits 4:0 number. A
specifier that is not valid is all zero. The files are:

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - File
     - Name
     - Number
   * - 0
     - GPR
     - General-purpose register 0 to 31
   * - 1
     - FPR
     - Floating-point register 0 to 31
   * - 2
     - CR
     - Condition register bit 0 to 31. A compare names the first bit of its field (4 x BF)
   * - 3
     - special
     - 0 LR, 1 CTR, 2 XER, 31 any other SPR. Templates may name others (such as the sequencer's temporary)

The group's first fetch group is the one that holds the former's head when the
group is formed, and the second is the one after it. The head is a slot
position: when the run starts on invalid slots at the end of a fetch group and
takes all its operations from the next one, the first fetch group is still the
one with the invalid slots, and every operation has row 1. An operation's instruction
address is ``A + 4*slot``, where A is the first or second address in the group
record as ``row`` says.

Decode
------

Each lane decodes one instruction into its first operation (op0). A cracked
instruction also gives its address update (op1). Fields are named as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Name
     - Bits
     - Use
   * - PO
     - ``instr[31:26]``
     - Primary opcode
   * - RT, RS, BT, BO, FRT, FRS
     - ``instr[25:21]``
     - Target, source, CR bit target, branch options
   * - BF
     - ``instr[25:23]``
     - CR field of a compare
   * - RA, BA, BI, FRA
     - ``instr[20:16]``
     -
   * - RB, BB, FRB, SH, NB
     - ``instr[15:11]``
     -
   * - FRC
     - ``instr[10:6]``
     -
   * - XO
     - ``instr[10:1]``
     - Extended opcode of X and XL forms
   * - XO9
     - ``instr[9:1]``
     - Extended opcode of XO forms, with OE at ``instr[10]``
   * - XO5
     - ``instr[5:1]``
     - Extended opcode of A forms (PO 63)
   * - DSXO
     - ``instr[1:0]``
     - Extended opcode of DS forms (PO 58, 62)
   * - SPR
     - ``{instr[15:11], instr[20:16]}``
     - SPR number of ``mfspr`` and ``mtspr``

Immediates are the raw fields, zero-extended to 26 bits:

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Type
     - imm
     - Used by
   * - D
     - ``instr[15:0]``
     - D forms
   * - DS
     - ``{instr[15:2], 2'b00}``
     - DS forms
   * - LI
     - ``{instr[25:2], 2'b00}``
     - ``b``
   * - BD
     - ``{instr[15:2], 2'b00}``
     - ``bc``
   * - SH
     - ``instr[15:11]``
     - ``srawi``
   * - M
     - ``instr[15:1]``
     - ``rlwinm``, ``rlwimi``

In the table, G, F, C and S stand for the GPR, FPR, CR and special files, and
``G:RA|0`` is valid only when RA is not 0. A dash is a specifier that is not
valid. The flags column names the flags that the instruction sets: ``rc`` is
``instr[0]``, ``rc=1`` is always 1, ``oe`` is ``instr[10]``, ``lk`` is ``instr[0]``
and ``aa`` is ``instr[1]``. Every flag not named is 0. Where the mem column is
empty, and in a func FF operation, size, algebraic and reverse are 0. ``bo`` is BO for ``bc``,
``bclr`` and ``bcctr`` and 0 otherwise (``b`` has no BO field). U marks an update form, which is normally
predecoded as cracked.

.. list-table::
   :header-rows: 1
   :widths: 12 8 8 6 10 12 10 10 8 10 8

   * - Instruction
     - PO
     - Ext
     - func
     - dst
     - src_a
     - src_b
     - src_c
     - imm
     - mem
     - flags
   * - addi
     - 14
     -
     - 01
     - G:RT
     - G:RA|0
     - \-
     - \-
     - D
     -
     -
   * - addis
     - 15
     -
     - 02
     - G:RT
     - G:RA|0
     - \-
     - \-
     - D
     -
     -
   * - addic
     - 12
     -
     - 03
     - G:RT
     - G:RA
     - \-
     - \-
     - D
     -
     -
   * - addic.
     - 13
     -
     - 03
     - G:RT
     - G:RA
     - \-
     - \-
     - D
     -
     - rc=1
   * - subfic
     - 8
     -
     - 04
     - G:RT
     - G:RA
     - \-
     - \-
     - D
     -
     -
   * - mulli
     - 7
     -
     - 05
     - G:RT
     - G:RA
     - \-
     - \-
     - D
     -
     -
   * - ori
     - 24
     -
     - 10
     - G:RA
     - G:RS
     - \-
     - \-
     - D
     -
     -
   * - oris
     - 25
     -
     - 11
     - G:RA
     - G:RS
     - \-
     - \-
     - D
     -
     -
   * - xori
     - 26
     -
     - 12
     - G:RA
     - G:RS
     - \-
     - \-
     - D
     -
     -
   * - xoris
     - 27
     -
     - 13
     - G:RA
     - G:RS
     - \-
     - \-
     - D
     -
     -
   * - andi.
     - 28
     -
     - 14
     - G:RA
     - G:RS
     - \-
     - \-
     - D
     -
     - rc=1
   * - andis.
     - 29
     -
     - 15
     - G:RA
     - G:RS
     - \-
     - \-
     - D
     -
     - rc=1
   * - rlwinm
     - 21
     -
     - 16
     - G:RA
     - G:RS
     - \-
     - \-
     - M
     -
     - rc
   * - rlwimi
     - 20
     -
     - 17
     - G:RA
     - G:RS
     - \-
     - G:RA
     - M
     -
     - rc
   * - cmpi
     - 11
     -
     - 20
     - C:4BF
     - G:RA
     - \-
     - \-
     - D
     -
     -
   * - cmpli
     - 10
     -
     - 21
     - C:4BF
     - G:RA
     - \-
     - \-
     - D
     -
     -
   * - lwz, lwzu U
     - 32, 33
     -
     - 40
     - G:RT
     - G:RA|0
     - \-
     - \-
     - D
     - word
     -
   * - lbz, lbzu U
     - 34, 35
     -
     - 41
     - G:RT
     - G:RA|0
     - \-
     - \-
     - D
     - byte
     -
   * - lhz, lhzu U
     - 40, 41
     -
     - 42
     - G:RT
     - G:RA|0
     - \-
     - \-
     - D
     - half
     -
   * - lha, lhau U
     - 42, 43
     -
     - 43
     - G:RT
     - G:RA|0
     - \-
     - \-
     - D
     - half, alg
     -
   * - stw, stwu U
     - 36, 37
     -
     - 48
     - \-
     - G:RA|0
     - \-
     - G:RS
     - D
     - word
     -
   * - stb, stbu U
     - 38, 39
     -
     - 49
     - \-
     - G:RA|0
     - \-
     - G:RS
     - D
     - byte
     -
   * - sth, sthu U
     - 44, 45
     -
     - 4A
     - \-
     - G:RA|0
     - \-
     - G:RS
     - D
     - half
     -
   * - lfs
     - 48
     -
     - 60
     - F:RT
     - G:RA|0
     - \-
     - \-
     - D
     - word
     -
   * - lfd
     - 50
     -
     - 61
     - F:RT
     - G:RA|0
     - \-
     - \-
     - D
     - double
     -
   * - stfs
     - 52
     -
     - 62
     - \-
     - G:RA|0
     - \-
     - F:RS
     - D
     - word
     -
   * - stfd
     - 54
     -
     - 63
     - \-
     - G:RA|0
     - \-
     - F:RS
     - D
     - double
     -
   * - ld, ldu U
     - 58
     - DSXO 0, 1
     - 44
     - G:RT
     - G:RA|0
     - \-
     - \-
     - DS
     - double
     -
   * - lwa
     - 58
     - DSXO 2
     - 45
     - G:RT
     - G:RA|0
     - \-
     - \-
     - DS
     - word, alg
     -
   * - std, stdu U
     - 62
     - DSXO 0, 1
     - 4B
     - \-
     - G:RA|0
     - \-
     - G:RS
     - DS
     - double
     -
   * - b
     - 18
     -
     - 30
     - S:LR if lk
     - \-
     - \-
     - \-
     - LI
     -
     - lk, aa
   * - bc
     - 16
     -
     - 31
     - S:LR if lk
     - C:BI if not BO[4]
     - S:CTR if not BO[2]
     - \-
     - BD
     -
     - lk, aa
   * - sc
     - 17
     -
     - 3E
     - \-
     - \-
     - \-
     - \-
     -
     -
     -
   * - bclr
     - 19
     - XO 16
     - 32
     - S:LR if lk
     - C:BI if not BO[4]
     - S:LR
     - S:CTR if not BO[2]
     -
     -
     - lk
   * - bcctr
     - 19
     - XO 528
     - 33
     - S:LR if lk
     - C:BI if not BO[4]
     - S:CTR
     - \-
     -
     -
     - lk
   * - crand
     - 19
     - XO 257
     - 38
     - C:BT
     - C:BA
     - C:BB
     - \-
     -
     -
     -
   * - cror
     - 19
     - XO 449
     - 39
     - C:BT
     - C:BA
     - C:BB
     - \-
     -
     -
     -
   * - crxor
     - 19
     - XO 193
     - 3A
     - C:BT
     - C:BA
     - C:BB
     - \-
     -
     -
     -
   * - isync
     - 19
     - XO 150
     - 3F
     - \-
     - \-
     - \-
     - \-
     -
     -
     -
   * - add
     - 31
     - XO9 266
     - 06
     - G:RT
     - G:RA
     - G:RB
     - \-
     -
     -
     - oe, rc
   * - subf
     - 31
     - XO9 40
     - 07
     - G:RT
     - G:RA
     - G:RB
     - \-
     -
     -
     - oe, rc
   * - neg
     - 31
     - XO9 104
     - 08
     - G:RT
     - G:RA
     - \-
     - \-
     -
     -
     - oe, rc
   * - mullw
     - 31
     - XO9 235
     - 09
     - G:RT
     - G:RA
     - G:RB
     - \-
     -
     -
     - oe, rc
   * - divw
     - 31
     - XO9 491
     - 0A
     - G:RT
     - G:RA
     - G:RB
     - \-
     -
     -
     - oe, rc
   * - and
     - 31
     - XO 28
     - 18
     - G:RA
     - G:RS
     - G:RB
     - \-
     -
     -
     - rc
   * - or
     - 31
     - XO 444
     - 19
     - G:RA
     - G:RS
     - G:RB
     - \-
     -
     -
     - rc
   * - xor
     - 31
     - XO 316
     - 1A
     - G:RA
     - G:RS
     - G:RB
     - \-
     -
     -
     - rc
   * - nor
     - 31
     - XO 124
     - 1B
     - G:RA
     - G:RS
     - G:RB
     - \-
     -
     -
     - rc
   * - andc
     - 31
     - XO 60
     - 1C
     - G:RA
     - G:RS
     - G:RB
     - \-
     -
     -
     - rc
   * - slw
     - 31
     - XO 24
     - 1D
     - G:RA
     - G:RS
     - G:RB
     - \-
     -
     -
     - rc
   * - srw
     - 31
     - XO 536
     - 1E
     - G:RA
     - G:RS
     - G:RB
     - \-
     -
     -
     - rc
   * - sraw
     - 31
     - XO 792
     - 1F
     - G:RA
     - G:RS
     - G:RB
     - \-
     -
     -
     - rc
   * - srawi
     - 31
     - XO 824
     - 23
     - G:RA
     - G:RS
     - \-
     - \-
     - SH
     -
     - rc
   * - extsh
     - 31
     - XO 922
     - 24
     - G:RA
     - G:RS
     - \-
     - \-
     -
     -
     - rc
   * - extsb
     - 31
     - XO 954
     - 25
     - G:RA
     - G:RS
     - \-
     - \-
     -
     -
     - rc
   * - cmp
     - 31
     - XO 0
     - 22
     - C:4BF
     - G:RA
     - G:RB
     - \-
     -
     -
     -
   * - cmpl
     - 31
     - XO 32
     - 27
     - C:4BF
     - G:RA
     - G:RB
     - \-
     -
     -
     -
   * - lwzx, lwzux U
     - 31
     - XO 23, 55
     - 40
     - G:RT
     - G:RA|0
     - G:RB
     - \-
     -
     - word
     -
   * - lbzx, lbzux U
     - 31
     - XO 87, 119
     - 41
     - G:RT
     - G:RA|0
     - G:RB
     - \-
     -
     - byte
     -
   * - lhzx, lhzux U
     - 31
     - XO 279, 311
     - 42
     - G:RT
     - G:RA|0
     - G:RB
     - \-
     -
     - half
     -
   * - ldx, ldux U
     - 31
     - XO 21, 53
     - 44
     - G:RT
     - G:RA|0
     - G:RB
     - \-
     -
     - double
     -
   * - lwbrx
     - 31
     - XO 534
     - 40
     - G:RT
     - G:RA|0
     - G:RB
     - \-
     -
     - word, rev
     -
   * - stwx, stwux U
     - 31
     - XO 151, 183
     - 48
     - \-
     - G:RA|0
     - G:RB
     - G:RS
     -
     - word
     -
   * - stbx, stbux U
     - 31
     - XO 215, 247
     - 49
     - \-
     - G:RA|0
     - G:RB
     - G:RS
     -
     - byte
     -
   * - sthx, sthux U
     - 31
     - XO 407, 439
     - 4A
     - \-
     - G:RA|0
     - G:RB
     - G:RS
     -
     - half
     -
   * - stdx, stdux U
     - 31
     - XO 149, 181
     - 4B
     - \-
     - G:RA|0
     - G:RB
     - G:RS
     -
     - double
     -
   * - stwbrx
     - 31
     - XO 662
     - 48
     - \-
     - G:RA|0
     - G:RB
     - G:RS
     -
     - word, rev
     -
   * - mfspr
     - 31
     - XO 339
     - 50
     - G:RT
     - S:spr
     - \-
     - \-
     -
     -
     -
   * - mtspr
     - 31
     - XO 467
     - 51
     - S:spr
     - G:RS
     - \-
     - \-
     -
     -
     -
   * - sync
     - 31
     - XO 598
     - 3D
     - \-
     - \-
     - \-
     - \-
     -
     -
     -
   * - fadd
     - 63
     - XO5 21
     - 68
     - F:RT
     - F:RA
     - F:RB
     - \-
     -
     -
     - rc
   * - fsub
     - 63
     - XO5 20
     - 69
     - F:RT
     - F:RA
     - F:RB
     - \-
     -
     -
     - rc
   * - fmul
     - 63
     - XO5 25
     - 6A
     - F:RT
     - F:RA
     - \-
     - F:FRC
     -
     -
     - rc
   * - fdiv
     - 63
     - XO5 18
     - 6B
     - F:RT
     - F:RA
     - F:RB
     - \-
     -
     -
     - rc
   * - fmadd
     - 63
     - XO5 29
     - 6C
     - F:RT
     - F:RA
     - F:RB
     - F:FRC
     -
     -
     - rc
   * - fmr
     - 63
     - XO 72
     - 6D
     - F:RT
     - \-
     - F:RB
     - \-
     -
     -
     - rc
   * - fcmpu
     - 63
     - XO 0
     - 6E
     - C:4BF
     - F:RA
     - F:RB
     - \-
     -
     -
     -

The function codes are hexadecimal. ``S:spr`` is LR for SPR 8, CTR for SPR 9,
XER for SPR 1, and number 31 for every other SPR. Any instruction that the table
does not list, and a listed one that the table marks microcoded below but whose
predecode byte does not, decodes to func FF with no register, no immediate and
no flag, its other fields as below.

Every op0 takes its class from the predecode byte, kind 1 when cracked and 0
otherwise, ``taken`` and ``fault`` from the predecode byte, and ``row`` and
``slot`` from its place. ``offset`` and ``bytes`` are 0.

The address update op1 of a cracked instruction has class 0, kind 2, func 0F,
dst ``G:RA`` and src_a ``G:RA`` (valid whatever RA is). When PO is 31 it has
src_b ``G:RB`` and no immediate. Otherwise it has no src_b, and the same imm
and imm_valid as its op0. Its src_c, size, algebraic, reverse, flags and bo are
0, and taken, fault, row and slot are those of op0. The op0 of an update form
has src_a ``G:RA`` valid whatever RA is.

Microcode sequencer
-------------------

Six instructions are microcoded. Each has a routine, whose line in the
microcode store and count of accesses are fixed:

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 10 56

   * - Instruction
     - PO
     - Ext
     - Line
     - Accesses (R is the RT or RS field)
   * - lmw
     - 46
     -
     - 1
     - 32 - R
   * - stmw
     - 47
     -
     - 2
     - 32 - R
   * - lswi
     - 31
     - XO 597
     - 3
     - ceil(n/4), where n is NB, or 32 when NB is 0
   * - stswi
     - 31
     - XO 725
     - 4
     - ceil(n/4) as for lswi
   * - lswx
     - 31
     - XO 533
     - 5
     - 32. The load-store unit suppresses those past the XER count
   * - stswx
     - 31
     - XO 661
     - 6
     - 32 as for lswx

Any other instruction with the microcoded predecode bit runs line 0 with no
access.

A line holds four 64-bit templates: T0 for the address set-up operation, T1 for
the first access, T2 for the middle accesses and T3 for the last access. Access
k of a routine with N accesses uses T3 when k = N - 1, else T1 when k = 0, else
T2. As the reference report for the load and store multiple sequencing
describes ("Design of a Centralized Instruction Window Superscalar for
Evaluation of OROCHI", section 4.2.1), the routine starts with an auxiliary
operation that sets up the base address, and then sends one access per
register, driven by a step counter against the register count. Our accesses
count their offset from the set-up result, so every access carries ``4*k``.

Template format:

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bits
     - Field
     - Use
   * - 2:0
     - class
     - class of the operation
   * - 10:3
     - func
     - func of the operation
   * - 12:11
     - size
     -
   * - 13
     - algebraic
     -
   * - 14
     - reverse
     -
   * - 15
     - dst valid
     -
   * - 17:16
     - dst file
     -
   * - 18
     - src_a valid
     -
   * - 20:19
     - src_a file
     -
   * - 21
     - src_b valid
     -
   * - 23:22
     - src_b file
     -
   * - 24
     - src_c valid
     -
   * - 26:25
     - src_c file
     -
   * - 27
     - imm_valid
     -
   * - 32:28
     - temporary
     - Register number of the set-up result
   * - 63:33
     - reserved
     - Stored and read back over the ring, ignored by the sequencer

A sequencer operation takes class, func, size, algebraic, reverse, imm_valid and
the valid bit and file of each specifier from its template. Its kind is 3, its
taken, fault, row and slot are those of the microcoded instruction, and rc, oe,
lk, aa and bo are 0. The register numbers and the remaining fields are:

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 12 12 30

   * - Operation
     - dst number
     - src_a number
     - src_b number
     - src_c number
     - imm, offset, bytes
   * - T0
     - temporary
     - RA (valid only if also RA is not 0)
     - RB
     - 0
     - imm = D (``instr[15:0]``) for lmw, stmw and line 0, and 0 for the string instructions. offset and bytes 0
   * - Access k
     - (R + k) mod 32
     - The temporary field of the access's own template (T1, T2 or T3)
     - 0
     - (R + k) mod 32
     - imm 0, offset = 4k, bytes = n mod 4 on the last access of lswi and stswi, else 0

A specifier whose template valid bit is 0 is all zero, whatever its number.

An access names its own register, (R + k) mod 32, as its src_c number. A store
template marks src_c valid in the GPR file, since that register holds the data.
The ``lswx`` templates T1 to T3 must mark it valid in the GPR file too, because
the XER count is not known until after rename has given the dst of all 32
accesses new physical registers. An ``lswx`` access past the count is not done as
a load. The back end copies its src_c value to its dst and reports it finished
as usual, so the registers that the instruction must leave unchanged keep their
values. For example, ``lswx r5`` with a count of 8 loads r5 and r6, and its other
30 accesses copy r7 to r31 and r0 to r4 onto themselves. The block sends all 32
accesses alike whatever the count.

The routine is sent as G = max(1, ceil(N/2)) groups. The first group holds T0
in slot 0 and accesses 0 and 1 (where they exist) in slots 1 and 2. Group g of
the later ones holds accesses 2g and 2g + 1 in slots 0 and 1. Each group needs a
credit and a free entry as any other group, gets the next tag, and leaves in
program order between the groups before and after the microcoded instruction.
For example ``lmw r2`` has 30 accesses and is sent as 15 groups. The templates
must keep the per-group limits: T0 of class fixed-point, and the accesses of
class load or store.

The microcode store has no reset and is loaded over the ring. A microcoded
instruction must not be fetched before the lines it uses have been written.

Completion table
----------------

Every group sent holds one of 64 entries from the cycle its tag is given out
until it commits or is discarded. A report that arrives before the cycle in
which its group is on the rename port is ignored.

A finish report names a tag and a slot. Reports are taken one cycle after they
arrive, all eight together. A report marks the slot finished if the group is
still in flight in that later cycle and the slot holds an operation. Otherwise,
and for slot numbers 5 to 7, it is ignored. Several reports to one group or to
one slot in a cycle, or repeated in later cycles, are all taken, and marking a
slot twice has the effect of once.

The oldest group commits when every slot that holds an operation is finished.
At most one group commits per cycle, in tag order. It appears on the commit port
with ``commit_valid`` for one cycle, at the earliest three cycles after the
cycle in which its last finish report arrived. Its entry can be given out
again in the cycle in which the group is on the commit port, so the entry's next
group is on the rename port two cycles after the commit at the earliest (tag 64
in cycle c + 2 when tag 0 commits in cycle c).

Group record
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 63:0
     - address 0
     - Address of the group's first fetch group
   * - 127:64
     - address 1
     - Address of the second fetch group when an operation of the group comes from it, else 0
   * - 247:128
     - slots
     - Slot j summary in bits ``[128+24*j+23:128+24*j]``
   * - 248
     - branch
     - An operation of class 3 is in the group
   * - 249
     - sequencer
     - The group comes from the sequencer
   * - 250
     - last
     - The last group of a routine
   * - 251
     - group end
     - The group ends with a group-ending instruction
   * - 252
     - fault
     - An operation of the group has its fault bit
   * - 255:253
     - count
     - Number of operations, 1 to 5

Slot summary, zero for an empty slot:

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - class
     - The operation's class
   * - 10:3
     - func
     - The operation's func
   * - 18:11
     - dst
     - The operation's dst
   * - 19
     - row
     - The operation's row
   * - 22:20
     - slot
     - The operation's slot
   * - 23
     - valid
     - The slot holds an operation

Flush
-----

A flush is a cycle F with ``flush_valid`` high. ``flush_tag`` is the 7-bit tag of
the oldest group to discard. It must be a group already sent and not committed, or
the tag after the youngest group sent. A group has committed once it has appeared
on the commit port, so the group on the commit port in F has committed. Let H be
the tag of the oldest group in flight in F (not yet on the commit port), or the
next tag to be given out when none is, N the number of groups holding entries (0
to 64) and d = (``flush_tag`` - H) mod 128.

- When d is between 1 and N, the groups with tags H + d to H + N - 1 are
  discarded. The groups before them stay, and the oldest may commit as usual
  (it then appears on the commit port in F + 1). With d = N no group in flight
  is discarded, even with all 64 entries in use.
- When d is 0, every group in flight is discarded, and none appears on the commit
  port in F + 1.
- When d is more than N, the flush names a group that has committed (such as the
  one on the commit port in F) and is taken as naming the oldest group in flight,
  so every group in flight is discarded, as for d = 0.

For example, with H = 10 and 64 groups in flight (tags 10 to 73), ``flush_tag``
74 keeps all 64 and discards only what is not yet sent, 10 discards all 64, and
9 (the group committed just before) also discards all 64.

The flush also discards everything not yet sent: groups formed but not sent,
the rows, the buffer, the input register, a fetch transfer that completes in F,
and a running microcode routine. From F + 1 on no discarded tag appears on the
rename port, and the next group sent gets the first discarded tag. The group on
the rename port in F itself is sent. It is the youngest group sent, so the flush
keeps it only when ``flush_tag`` is its tag plus 1 (mod 128). Rename drops it in
every other case, and returns its credit. A distance test such as "tag at or
after ``flush_tag``" does not serve here, because with 64 groups in flight a
flush naming the group committed just before is 64 tags behind the youngest. Credits of groups discarded before they
were sent are restored inside the block, so when everything is idle the count is
back at 8. Fetch restarts with the instruction after the last group committed or
kept, which is the front end's job, except when that group is a sequencer group
without its last bit (a routine cut by the flush): fetch then restarts at the
microcoded instruction itself (address 0 + 4 x slot in that group's record), and
the whole routine runs again. The back end sends no finish report for a
discarded group after F. A report that arrives in F for a discarded group is
ignored.

Outputs without valid
---------------------

An output has a defined value in every cycle, also while its valid is low, and
the testbench checks it in every cycle. The output registers load only with
their valid, so they hold between transfers:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Output
     - While its valid is low
   * - ``rename_tag``, ``rename_slot_valid``, ``rename_op``
     - The last group shown with ``rename_valid``. A group that a flush removes
       on its way to the port is never loaded
   * - ``commit_tag``, ``commit_record``
     - The last group that committed
   * - ``ring_out_data``
     - The last beat sent with ``ring_out_valid``

These registers have no reset, so they are unknown until their first transfer
after power-up. The first clock edge that a reset reaches can still load them,
with the group in the crossbar stage, the oldest group's commit or the ring
beat on its way out, while the same edge clears the valid. From then on they
hold that value. For example, when the first edge of a core reset finds a
group in the crossbar stage, ``rename_tag`` takes that group's tag, although the
group never appears on the port.

``fetch_ready`` has no valid of its own. It is meaningful in every cycle,
whether ``fetch_valid`` is high or not. The block ignores ``fetch_addr``,
``fetch_slot_valid``, ``fetch_instr`` and ``fetch_predecode`` without
``fetch_valid``, a finish report's tag and slot without its ``finish_valid``
bit, ``flush_tag`` without ``flush_valid`` and ``ring_in_data`` without
``ring_in_valid``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Finish and flush of one tag in one cycle
     - The flush wins: the report is ignored
   * - Finish report in the cycle before a flush of its tag
     - Taken, then the group is discarded
   * - Two finish reports to one group or one slot in a cycle
     - Both are taken
   * - Flush of the tag on the commit port in the same cycle
     - The commit stands and every group in flight is discarded (see `Flush`_)
   * - Dispatch and commit of one entry
     - Cannot meet: an entry can be given out again in the cycle in which its group is on the commit port, and its next group is on the rename port two cycles after that commit at the earliest
   * - Flush in the cycle of a fetch transfer
     - The transfer completes on the port and its instructions are dropped
   * - Buffer write and read of one entry
     - Cannot meet: an entry is read no earlier than the cycle after it is written
   * - Ring access to the microcode store and a sequencer read
     - The sequencer reads first and the ring access waits one cycle. The sequencer reads a line once per routine and keeps its templates, so a ring access never waits longer, and neither access is lost. Every group of a routine uses the line as it was when the routine's instruction became the head. A routine whose instruction is transferred after a write's response sees the new word, and one transferred earlier may see either. A line is patched only while no instruction that uses it can be fetched
   * - Ring access while the ring side sees the core reset
     - Answered with status 1, no access
   * - Ring request for this station while its previous access is still open
     - Dropped without a response

Ring station
------------

The ring carries 16-bit beats. A frame is 6 valid beats, which need not be in
consecutive cycles. The station counts valid beats from its reset. Beat 0 is the
header:

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - 15:11
     - station
     - Target station of a request, the answering station of a response
   * - 10
     - response
     - 0 for a request, 1 for a response
   * - 9
     - write
     - 1 for a write
   * - 8
     - space
     - 0 for a register, 1 for the microcode store
   * - 7:0
     - sequence
     - Chosen by the ring master, echoed in the response

A request has the address in beat 1 and write data in beats 2 to 5 (bits 15:0
first). A read's data beats are ignored. A response has the request's header
with bit 10 set and this station's number, the status in bits 1:0 of beat 1 (the
rest 0), and read data in beats 2 to 5 (0 for a write or an error).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Status
     - Meaning
   * - 0
     - Done
   * - 1
     - The core was in reset, nothing was done
   * - 2
     - Bad address: a register address other than 0, a register write, or a microcode address above 1023

A request whose station field equals ``ring_station_id`` (and whose bit 10 is 0)
is for this station. It is taken off the ring and answered. Every other frame is
passed on unchanged. A passed beat leaves on ``ring_out`` two ``ring_clk`` cycles
after it arrives, or later when it has to wait behind a response. A response's
header leaves on ``ring_out`` only in a cycle in which no passed beat is due to
leave (one waiting, or one that arrived two cycles before), and never between two
beats of a passed frame. Beats that arrive meanwhile are passed in order
afterwards. The ring master keeps one access open at a time. An access is open
until the edge that loads its response's header onto ``ring_out``, so a request
header that arrives two or more cycles before that header leaves is dropped, and
a later one is taken.

When the ring side sees the core reset (see `Resets and modes`_) as a request
completes, the status is 1 even if the address is bad. A core reset that the ring
side comes to see after the core side has answered but before the response starts
turns the response into status 1 with zero data. A request completes at the
``ring_clk`` edge after the one that samples its last beat, and its response
starts at the edge that loads its header onto ``ring_out``. A view of the core
reset at any edge from the first through the second gives status 1, and for a
bad address only at the first.

Microcode address ``a`` (beat 1, bits 9:0) is template ``a mod 4`` of line
``a / 4``. A write stores the 64-bit data, and a read returns it. The store is
written whole or not at all: a reset of either domain during the access never
leaves part of a word.

Register 0 (status), read-only:

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - 6:0
     - buffer
     - Fetch groups in the buffer and the input register
   * - 13:7
     - groups
     - Groups holding completion table entries
   * - 14
     - routine
     - A microcode routine is running
   * - 15
     - idle
     - Empty buffer, no group formed or in flight, no routine

Resets and modes
----------------

Each reset input is asserted asynchronously and may be a pulse of any width. A
pulse is caught at once, and the reset then reaches the registers of a domain on
a rising edge of that domain's clock, counted as follows. When a reset input
falls between edges 0 and 1 of a clock, the registers are reset from edge 3 on
(edge 4 when the fall is within a register's setup time of edge 1). When it rises
between edges 0 and 1, edge 5 is the first at which they are out of reset. At edges
1 and 2 after the fall the domain works as usual. Each domain also sees the other domain's reset,
counted on its own clock in the same way.

``rst_n`` resets the core domain. From the edge at which it reaches the registers
until ``fetch_ready`` first rises after its release, no port of that domain takes
a transfer: ``fetch_ready``, ``rename_valid`` and ``commit_valid`` are 0, and
``rename_credit``, finish reports and flushes are ignored. Transfers in the
cycles before that edge are made as usual, and what they brought in is dropped
with the rest. The buffer, rows, groups in flight and routine are dropped, the
credit count returns to 8, tags restart at 0, and ``fetch_ready`` rises at edge 5
after the release at the latest. The microcode store keeps its contents. The ring
side keeps passing frames, and while it sees the core reset it answers requests
for this station with status 1. An access that was open when the ring side came
to see the core reset is answered with status 1 and is not repeated after the
reset, however short the reset. A bad-address access whose request completed
before the ring side saw the reset keeps status 2, even while its response waits
behind passed frames. A write answered so may have been done, so the
master reads it back.

The crossing needs ``clk`` running for a ring access to complete, which it is in
both modes. Its rules on resets also need at least three rising edges of ``clk``
in each ``ring_clk`` period, and functional mode gives nine. With fewer, an access
whose request rose after ``ring_rst_n`` fell can be done after the ring side has
cancelled it (*Banting-disp protocol models*, finding 1). Scan capture runs both
clocks at 100 MHz with direct resets, and the crossing model does not cover it. ``ring_rst_n`` resets the ring side. While it reaches the ring-side
registers ``ring_out_valid`` is 0 and ring beats are dropped, a frame in progress
is dropped, and an open access is cancelled. The ring side takes beats again
from the fifth rising edge of ``ring_clk`` after ``ring_rst_n`` rises: the first
beat it takes is the one present at that edge, and beats before it are dropped.
A ring master that sends a request in the first cycle after the reset ends sends
its header there. A cancelled write is not done unless the core side had already
done it whole. The core domain keeps dispatching. The beat count restarts at the
first beat taken, so the ring carries no beat from the release to the fifth edge.

In functional mode ``scan_en`` and ``scan_mode`` are 0. In shift mode both are 1,
both clocks run at 100 MHz, every clock gate is open and the scan registers
shift their chains, so they take neither function nor reset. In the capture cycles of
a scan test ``scan_mode`` is 1 and ``scan_en`` 0. The block then works as in
functional mode, except that the reset inputs reach the registers directly,
with no synchronizer: a register is reset at every rising edge of its clock at
which its reset input is low. The chains invert (the scan cells have only an inverted
output), so a chain of length L shows ``scan_in`` on its ``scan_out`` after L
shift cycles, inverted when L is odd.

Serialize control (release 1.1)
-------------------------------

This section applies to release 1.1 only. Release 1.0.1 has no register 1, and
the rest of this document holds for both releases.

In release 1.1 ring register 1 is a read/write control register. Its bit 0,
``serialize``, makes the group former close every group after one instruction.
It is meant for bring-up, when the back end is to see one instruction at a time.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - 0
     - serialize
     - 1: every group holds exactly one instruction
   * - 15:1
     -
     - Read 0, writes ignored

With ``serialize`` at 1 the rules of `Group rules`_ still hold, and a valid
instruction that is not microcoded also closes its group. This does not set the
group-end bit of the group record, which still follows the group-ending
instruction alone (see `Group record`_). A group is then one instruction: a single
operation in slot 0, a cracked instruction's two operations in slots 0 and 1, or
a branch alone in slot 4. Invalid slots are skipped as before. A microcoded
instruction still runs its routine, and the sequencer forms the routine's
groups exactly as it does with ``serialize`` at 0. Only the grouping changes:
operations, tags, records, finish, commit and flush work as before, and the
throughput falls to one instruction per cycle at most.

A write to register 1 takes bit 0 of the write data (beat 2, bit 0) and answers
status 0 with zero data. A read answers status 0 with the register in data bit 0
and every other data bit 0. Register 0 stays read-only. A write to register 0,
and a read or write of any register above 1, is answered with status 2, as
before. The status table of `Ring station`_ therefore reads, for release 1.1:
bad address is a register address above 1, a write to register 0, or a
microcode address above 1023.

When the new value takes effect
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let R be the rising ``ring_clk`` edge at which the header beat of the write's
response, with status 0, is on ``ring_out_data`` with ``ring_out_valid`` high.
Every group that ``rename_valid`` shows at a rising ``clk`` edge after R was
formed with the new value, until the next core reset or the next write to
register 1. Groups shown earlier may have been formed with either value,
because the core side takes the write some cycles before the response leaves.
A read whose response header is on the ring after R returns the new value,
with the same limits. In the same way, the groups shown after the header of a
read's status-0 response were formed with the value that the read returns,
until the next core reset or write, so a read settles the value after a write
whose outcome is open.

Where the write meets other events
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Core reset
     - ``rst_n`` clears the register. From the edge at which the core reset
       reaches the registers (see `Resets and modes`_) it reads 0, and it stays 0
       until a later write. The reset wins over a write in the same cycle. A
       write taken by the core side before the reset reaches it is cleared
       with the rest. A write answered with status 1 may or may not have been
       done, as for any access: after a short core reset the core side can
       take the write once it is out of reset and before the ring side sees
       the reset. The register then holds 0 or the written value, and the
       master reads it back
   * - Ring reset
     - ``ring_rst_n`` alone keeps the register and its effect on grouping. A
       write that the ring reset cancels leaves the register at its old value,
       unless the core side had already taken it, as for a microcode write. The
       master reads the register back
   * - Access in the first cycle after a reset
     - After a core reset, an access whose request completes while the ring side
       still sees the reset is answered with status 1 and does not reach the
       register. After a ring reset, the first request that the ring side takes
       (see `Resets and modes`_) is done as usual, and a read returns the value
       kept through the reset
   * - Flush
     - A flush does not change the register. The groups formed after the flush
       follow its value as stated above, so the refetched instructions are
       grouped with the new value once R has passed
   * - Running microcode routine
     - The routine's groups are not affected, whatever the value. The groups
       after the routine follow the value as stated above
   * - Write of the value it already holds
     - No effect on grouping

Single-store control (release 1.3.1)
------------------------------------

This section applies to release 1.3.1 only. Releases 1.1, 1.2 and 1.3 have
register 1 with bit 0 alone, as in `Serialize control (release 1.1)`_, and
release 1.3.1 keeps everything in that section.

Release 1.3.1 adds a second bring-up control to ring register 1. Its bit 1,
``single_store``, limits every group that the former forms from the buffer to
one store operation. It is meant for bring-up of the store queue, when the back
end is to see at most one store per cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - 0
     - serialize
     - 1: every group holds exactly one instruction
   * - 1
     - single_store
     - 1: every group formed from the buffer holds at most one store operation
   * - 15:2
     -
     - Read 0, writes ignored

With ``single_store`` at 1 the store limit of `Group rules`_ is 1 instead of 2,
and every other rule stays as it is. A store that would be the second store
operation of a group is not taken into it, so the run stops before it and the
store starts the next group. A cracked store with update gives one store
operation and one fixed-point operation, so it counts once. The load and
fixed-point limits, the branch and closing rules, the slots and the group record
are unchanged. Example: ``stw``, ``addi``, ``stwu`` (cracked), ``addi`` give one
group of ``stw`` and ``addi``, and the next group starts at ``stwu``.

The control does not reach the microcode sequencer. A store multiple or string
store routine still sends two accesses in each of its groups, whatever the
value, because the sequencer forms its groups itself and never through the
former's rules. A master that needs one store per cycle in a routine must not
rely on this control. With both bits at 1, ``serialize`` decides: a group of one
instruction holds at most one store operation anyway.

A write to register 1 takes bits 0 and 1 of the write data (beat 2, bits 0 and
1) together, and answers status 0 with zero data. A read answers status 0 with
``serialize`` in data bit 0, ``single_store`` in data bit 1 and every other data
bit 0. Releases 1.1 and 1.3 ignore bit 1 of a write. A master written for them
must write register 1 with bit 1 meant, by reading the register, changing the
bit it wants and writing the result back, or it sets ``single_store`` at random.

``single_store`` follows every rule that `Serialize control (release 1.1)`_
gives for ``serialize``:

- A core reset clears it, and a ring reset alone keeps it.
- Groups shown on the rename port after the edge R of a write's status-0
  response header were formed with the new value, as were those after the
  header of a read's status-0 response with the value that the read returns.
  Earlier groups may have been formed with either value.
- Where a write meets a core reset, a ring reset, an access in the first cycle
  after a reset, a flush, a running routine or a write of the value it already
  holds, the outcome is the one in the table of that section.

A write that sets one bit and clears the other takes effect for both bits at
the same edge.

Two outcomes follow from these rules for a write that changes both bits. A
group shown before R, while the write is open, may have been formed with the
old or the new value of each bit that the write changes, and the two bits may
differ in which value the group saw. Example: with both bits at 0, a write of 3
may give, before R, a group of two instructions that holds one store, a group
of one instruction, or a group with two stores, and every group after R holds
one instruction. A write that gives a bit the value it already holds changes
nothing for that bit, even before R, and this is judged for each bit apart.
Example: with ``serialize`` at 1 and ``single_store`` at 0, a write of 3 keeps
every group at one instruction from the moment it is sent, and only the store
limit waits for R.
