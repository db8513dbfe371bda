// Operation crossbar stage: fills the five slots from the lane outputs (or from
// the sequencer) with the one-hot selects that the former picked, and
// builds the group record for the completion table.
module op_crossbar
  import disp_pkg::*;
#(
  parameter int DECODE_LANES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        flush,

  // pick from the former
  input  logic                        pick,
  input  logic                        pick_seq,
  input  logic [10*DECODE_LANES-1:0]  slot_select,
  input  logic                        group_end,
  input  logic                        seq_last,
  input  logic [6:0]                  pick_tag,
  input  logic [63:0]                 row_a_addr,
  input  logic [63:0]                 row_b_addr,

  // operation sources
  input  logic [100*DECODE_LANES-1:0] lane_op0,
  input  logic [100*DECODE_LANES-1:0] lane_op1,
  input  logic [499:0]                seq_ops,
  input  logic [4:0]                  seq_slot_valid,

  // the group leaving this stage
  output logic                        stage_valid,
  output logic                        group_valid,
  output logic [6:0]                  group_tag,
  output logic [4:0]                  group_slot_valid,
  output logic [499:0]                group_ops,
  output logic [255:0]                group_record
);

  localparam int LANES = DECODE_LANES;

  // stage registers
  logic        valid_q;
  logic [10*DECODE_LANES-1:0] select_q;
  logic        seq_q;
  logic        end_q;
  logic        last_q;
  logic [6:0]  tag_q;
  logic [63:0] addr_a_q;
  logic [63:0] addr_b_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= pick & !flush;
    end
  end

  // A candidate's op0 can reach slot j only if j is at most twice its index
  // (or j is 4, for a branch), and its op1 only slots 1 to twice its index
  // plus one, so only those selects are registered.
  for (genvar j = 0; j < SLOTS; j++) begin : gen_slot
    for (genvar c = 0; c < LANES; c++) begin : gen_candidate
      for (genvar o = 0; o < 2; o++) begin : gen_op
        localparam int INDEX = 2*LANES*j + 2*c + o;
        localparam bit REACHABLE = (o == 0) ? ((j <= 2*c) || (j == 4)) : ((j >= 1) && (j <= 2*c + 1));
        if (REACHABLE) begin : gen_register
          logic select_bit_q;
          always_ff @(posedge clk) begin
            if (pick) begin
              select_bit_q <= slot_select[INDEX];
            end
          end
          assign select_q[INDEX] = select_bit_q;
        end else begin : gen_never
          assign select_q[INDEX] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      seq_q    <= pick_seq;
      end_q    <= group_end & !pick_seq;
      last_q   <= seq_last & pick_seq;
      tag_q    <= pick_tag;
      addr_a_q <= row_a_addr;
      addr_b_q <= row_b_addr;
    end
  end

  assign stage_valid = valid_q;
  assign group_valid = valid_q & !flush;
  assign group_tag   = tag_q;

  // slot selection
  logic [499:0] lane_slots;
  logic [4:0]   lane_slot_valid;

  always_comb begin
    lane_slots      = '0;
    lane_slot_valid = '0;
    for (int j = 0; j < SLOTS; j++) begin
      for (int c = 0; c < LANES; c++) begin
        lane_slots[100*j +: 100] = lane_slots[100*j +: 100]
                                 | (lane_op0[100*c +: 100] & {100{select_q[2*LANES*j + 2*c]}})
                                 | (lane_op1[100*c +: 100] & {100{select_q[2*LANES*j + 2*c + 1]}});
        lane_slot_valid[j] = lane_slot_valid[j] | select_q[2*LANES*j + 2*c] | select_q[2*LANES*j + 2*c + 1];
      end
    end
  end

  assign group_ops        = seq_q ? seq_ops : lane_slots;
  assign group_slot_valid = seq_q ? seq_slot_valid : lane_slot_valid;

  // group record
  logic       uses_row_b;
  logic       has_branch;
  logic       has_fault;
  logic [2:0] op_count;

  always_comb begin
    uses_row_b = 1'b0;
    has_branch = 1'b0;
    has_fault  = 1'b0;
    op_count   = '0;
    for (int j = 0; j < SLOTS; j++) begin
      uses_row_b = uses_row_b | (group_slot_valid[j] & group_ops[100*j + OP_ROW]);
      has_branch = has_branch | (group_slot_valid[j] & (group_ops[100*j + OP_CLASS +: 3] == CLASS_BRANCH));
      has_fault  = has_fault | (group_slot_valid[j] & group_ops[100*j + OP_FAULT]);
      op_count   = op_count + {2'b00, group_slot_valid[j]};
    end
  end

  always_comb begin
    group_record                      = '0;
    group_record[REC_ADDR0 +: 64]     = addr_a_q;
    group_record[REC_ADDR1 +: 64]     = addr_b_q & {64{uses_row_b}};
    for (int j = 0; j < SLOTS; j++) begin
      group_record[REC_SLOTS + 24*j +: 24] = {group_slot_valid[j],
                                              group_ops[100*j + OP_SLOT +: 3],
                                              group_ops[100*j + OP_ROW],
                                              group_ops[100*j + OP_DST +: 8],
                                              group_ops[100*j + OP_FUNC +: 8],
                                              group_ops[100*j + OP_CLASS +: 3]};
    end
    group_record[REC_BRANCH]          = has_branch;
    group_record[REC_SEQ]             = seq_q;
    group_record[REC_LAST]            = last_q;
    group_record[REC_END]             = end_q;
    group_record[REC_FAULT]           = has_fault;
    group_record[REC_COUNT +: 3]      = op_count;
  end

endmodule
