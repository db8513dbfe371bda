// Group completion table: 64 entries in flight from the pick to the commit.
// Each entry keeps a valid bit, its operation mask and a finished mask in
// flops, and its 256-bit record in the four record memories, written at
// dispatch and read ahead of the commit. Eight finish reports are registered
// at the pins and applied in the next cycle. The oldest complete group commits,
// one per cycle. A flush moves the allocation pointer back; commit wins.
module gct
  import disp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // allocation at the pick
  input  logic         alloc,
  output logic [6:0]   alloc_tag,
  output logic         entry_free,

  // dispatch from the crossbar stage
  input  logic         dispatch_valid,
  input  logic [6:0]   dispatch_tag,
  input  logic [4:0]   dispatch_mask,
  input  logic [255:0] dispatch_record,

  // back end
  input  logic [7:0]   finish_valid,
  input  logic [47:0]  finish_tag,
  input  logic [23:0]  finish_slot,
  input  logic         flush_valid,
  input  logic [6:0]   flush_tag,

  // commit port
  output logic         commit_valid,
  output logic [6:0]   commit_tag,
  output logic [255:0] commit_record,

  // record memories
  output logic         ram_wr_en,
  output logic [5:0]   ram_wr_addr,
  output logic [255:0] ram_wr_data,
  output logic         ram_rd_en,
  output logic [5:0]   ram_rd_addr,
  input  logic [255:0] ram_rd_data,

  // status
  output logic [6:0]   in_flight,
  output logic         busy
);

  // pointers with a wrap bit
  logic [6:0]  head_q;
  logic [6:0]  tail_q;
  logic [63:0] valid_q;
  logic [4:0]  mask_q     [64];
  logic [4:0]  finished_q [64];

  assign alloc_tag = tail_q;
  assign in_flight = tail_q - head_q;

  // finish port registers
  logic [7:0]  finish_valid_q;
  logic [47:0] finish_tag_q;
  logic [23:0] finish_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_valid_q <= '0;
    end else begin
      finish_valid_q <= finish_valid;
    end
  end

  always_ff @(posedge clk) begin
    finish_tag_q  <= finish_tag;
    finish_slot_q <= finish_slot;
  end

  // commit of the oldest group
  logic [5:0] head_entry;
  logic       head_done;
  logic       commit;
  logic [6:0] head_next;

  // flush range: d is the distance of the flush tag from the oldest group in
  // flight, over the 7-bit tags. d = N keeps every group in flight. A tag
  // beyond that names one already committed (it left the commit port in this
  // cycle or before), so every group is discarded.
  logic [6:0] flush_distance;
  logic       flush_all;
  logic [6:0] tail_after_flush;

  assign flush_distance   = flush_tag - head_q;
  assign flush_all        = (flush_distance == 7'd0) || (flush_distance > in_flight);
  assign tail_after_flush = flush_all ? head_q : head_q + flush_distance;

  // A group that the flush discards does not commit in the flush cycle. The
  // read address ignores the flush: when it cancels a commit, the table empties,
  // and the next record is read long before a new group can complete.
  assign head_entry = head_q[5:0];
  assign head_done  = valid_q[head_entry] & (finished_q[head_entry] == mask_q[head_entry]);
  assign commit     = head_done & !(flush_valid & flush_all);
  assign head_next  = head_q + {6'd0, commit};

  // allocation pointer and free flag
  logic [6:0] tail_next;
  logic [6:0] room_without;
  logic [6:0] room_with;

  assign tail_next    = flush_valid ? tail_after_flush : tail_q + {6'd0, alloc};
  assign room_without = tail_q - head_next;
  assign room_with    = tail_q + 7'd1 - head_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q     <= '0;
      tail_q     <= '0;
      entry_free <= 1'b0;
    end else begin
      head_q <= head_next;
      tail_q <= tail_next;
      if (flush_valid) begin
        entry_free <= ((tail_after_flush - head_next) != 7'd64);
      end else begin
        entry_free <= alloc ? (room_with != 7'd64) : (room_without != 7'd64);
      end
    end
  end

  // entries that a flush keeps: fewer than d from the oldest. The compare
  // works from head_q alone, not from the commit, because flush_tag arrives
  // late in the cycle. The entry that commits is cleared by the commit anyway.
  logic [63:0] kept;

  always_comb begin
    for (int e = 0; e < 64; e++) begin
      kept[e] = !flush_all && ({1'b0, 6'(e) - head_q[5:0]} < flush_distance);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      for (int e = 0; e < 64; e++) begin
        if (dispatch_valid && (dispatch_tag[5:0] == 6'(e))) begin
          valid_q[e] <= 1'b1;
        end else if ((commit && (head_entry == 6'(e))) || (flush_valid && !kept[e])) begin
          valid_q[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 64; e++) begin
      logic [4:0] reported;
      reported = '0;
      for (int r = 0; r < 8; r++) begin
        if (finish_valid_q[r] && (finish_tag_q[6*r +: 6] == 6'(e)) && (finish_slot_q[3*r +: 3] < 3'd5)) begin
          reported[finish_slot_q[3*r +: 3]] = 1'b1;
        end
      end
      if (dispatch_valid && (dispatch_tag[5:0] == 6'(e))) begin
        mask_q[e]     <= dispatch_mask;
        finished_q[e] <= '0;
      end else begin
        finished_q[e] <= finished_q[e] | (reported & mask_q[e] & {5{valid_q[e]}});
      end
    end
  end

  // record write, one cycle after dispatch from registers beside the memories
  logic         write_q;
  logic [5:0]   write_tag_q;
  logic [255:0] write_record_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= dispatch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_valid) begin
      write_tag_q    <= dispatch_tag[5:0];
      write_record_q <= dispatch_record;
    end
  end

  assign ram_wr_en   = write_q;
  assign ram_wr_addr = write_tag_q;
  assign ram_wr_data = write_record_q;

  // record read ahead: the memory always reads the entry that is oldest next
  assign ram_rd_en   = 1'b1;
  assign ram_rd_addr = head_entry + {5'd0, head_done};

  // commit port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= commit;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      commit_tag    <= head_q;
      commit_record <= ram_rd_data;
    end
  end

  assign busy = (tail_next != head_next) | (tail_q != head_q) | commit_valid | write_q | dispatch_valid;

endmodule
