// Banting-disp: dispatch group former and instruction cracking block
module banting_disp
  import disp_pkg::*;
#(
  parameter int DECODE_LANES = 8
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,

  // fetch
  input  logic         fetch_valid,
  output logic         fetch_ready,
  input  logic [63:0]  fetch_addr,
  input  logic [7:0]   fetch_slot_valid,
  input  logic [255:0] fetch_instr,
  input  logic [63:0]  fetch_predecode,

  // rename
  output logic         rename_valid,
  output logic [6:0]   rename_tag,
  output logic [4:0]   rename_slot_valid,
  output logic [499:0] rename_op,
  input  logic         rename_credit,

  // finish
  input  logic [7:0]   finish_valid,
  input  logic [47:0]  finish_tag,
  input  logic [23:0]  finish_slot,

  // flush
  input  logic         flush_valid,
  input  logic [6:0]   flush_tag,

  // commit
  output logic         commit_valid,
  output logic [6:0]   commit_tag,
  output logic [255:0] commit_record,

  // ring
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  input  logic [4:0]   ring_station_id,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int LANES = DECODE_LANES;

  // chains are stitched in the layout
  assign scan_out = '0;

  // resets
  logic rst_core_n;
  logic rst_ring_n;
  logic ring_rst_in_core_n;
  logic core_rst_in_ring_n;

  reset_sync u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_core_n)
  );

  reset_sync u_rst_ring (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_ring_n)
  );

  reset_sync u_rst_ring_in_core (
    .clk       (clk),
    .rst_in_n  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_rst_in_core_n)
  );

  reset_sync u_rst_core_in_ring (
    .clk       (ring_clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_in_ring_n)
  );

  // root clock gates
  logic enable_fetch;
  logic enable_pipe;
  logic enable_seq;
  logic enable_gct;
  logic enable_ring_core;
  logic enable_ring;
  logic clk_fetch;
  logic clk_pipe;
  logic clk_seq;
  logic clk_gct;
  logic clk_ring_core;
  logic clk_ring;

  clock_gate u_cg_fetch (
    .clk         (clk),
    .enable      (enable_fetch),
    .test_enable (scan_en),
    .gated_clk   (clk_fetch)
  );

  clock_gate u_cg_pipe (
    .clk         (clk),
    .enable      (enable_pipe),
    .test_enable (scan_en),
    .gated_clk   (clk_pipe)
  );

  clock_gate u_cg_seq (
    .clk         (clk),
    .enable      (enable_seq),
    .test_enable (scan_en),
    .gated_clk   (clk_seq)
  );

  clock_gate u_cg_gct (
    .clk         (clk),
    .enable      (enable_gct),
    .test_enable (scan_en),
    .gated_clk   (clk_gct)
  );

  clock_gate u_cg_ringcore (
    .clk         (clk),
    .enable      (enable_ring_core),
    .test_enable (scan_en),
    .gated_clk   (clk_ring_core)
  );

  clock_gate u_cg_ring (
    .clk         (ring_clk),
    .enable      (enable_ring),
    .test_enable (scan_en),
    .gated_clk   (clk_ring)
  );

  // fetch input and buffer control
  logic         in_valid;
  logic [63:0]  in_addr;
  logic [7:0]   in_slot_valid;
  logic [255:0] in_instr;
  logic [63:0]  in_predecode;
  logic         row_release;
  logic         buffer_wr_en;
  logic [5:0]   buffer_wr_addr;
  logic         buffer_rd_en;
  logic [5:0]   buffer_rd_addr;
  logic         fill_valid;
  logic [1:0]   fill_row;
  logic [6:0]   occupancy;
  logic         fetch_busy;

  fetch_in u_fetch_in (
    .clk              (clk_fetch),
    .rst_n            (rst_core_n),
    .flush            (flush_valid),
    .fetch_valid      (fetch_valid),
    .fetch_ready      (fetch_ready),
    .fetch_addr       (fetch_addr),
    .fetch_slot_valid (fetch_slot_valid),
    .fetch_instr      (fetch_instr),
    .fetch_predecode  (fetch_predecode),
    .in_valid         (in_valid),
    .in_addr          (in_addr),
    .in_slot_valid    (in_slot_valid),
    .in_instr         (in_instr),
    .in_predecode     (in_predecode)
  );

  ibuf_ctrl u_ibuf_ctrl (
    .clk         (clk_fetch),
    .rst_n       (rst_core_n),
    .flush       (flush_valid),
    .fetch_valid      (fetch_valid),
    .fetch_slot_valid (fetch_slot_valid),
    .fetch_ready      (fetch_ready),
    .in_valid         (in_valid),
    .row_release (row_release),
    .wr_en       (buffer_wr_en),
    .wr_addr     (buffer_wr_addr),
    .rd_en       (buffer_rd_en),
    .rd_addr     (buffer_rd_addr),
    .fill_valid  (fill_valid),
    .fill_row    (fill_row),
    .occupancy   (occupancy),
    .busy        (fetch_busy)
  );

  // instruction buffer: memory i holds slot i of every fetch group
  logic [63:0]  buffer_rd_data [8];
  logic [255:0] fill_instr;
  logic [55:0]  fill_rules;
  logic [55:0]  fill_attributes;
  logic [63:0]  fill_addr;

  for (genvar i = 0; i < 8; i++) begin : gen_ibuf_ram
    logic [63:0] word;
    logic [7:0]  predecode;

    assign word = {15'd0, in_slot_valid[i], in_addr[8*i +: 8], in_predecode[8*i +: 8], in_instr[32*i +: 32]};

    ibuf_ram u_ibuf_ram (
      .clk     (clk),
      .wr_en   (buffer_wr_en),
      .wr_addr (buffer_wr_addr),
      .wr_data (word),
      .rd_en   (buffer_rd_en),
      .rd_addr (buffer_rd_addr),
      .rd_data (buffer_rd_data[i])
    );

    assign predecode                = buffer_rd_data[i][39:32];
    assign fill_instr[32*i +: 32]   = buffer_rd_data[i][31:0];
    assign fill_addr[8*i +: 8]      = buffer_rd_data[i][47:40];
    assign fill_rules[7*i +: 7]     = {predecode[5], predecode[4], predecode[3], predecode[2:0], buffer_rd_data[i][48]};
    assign fill_attributes[7*i +: 7] = {predecode[7], predecode[6], predecode[4], predecode[3], predecode[2:0]};
  end

  // group former and rows
  logic                    can_send;
  logic                    entry_free;
  logic                    seq_ready;
  logic                    seq_last;
  logic                    seq_start;
  logic                    seq_mode;
  logic [7:0]              head_next;
  logic [3:0]              oldest_next;
  logic                    pick;
  logic                    pick_seq;
  logic [10*LANES-1:0]     slot_select;
  logic                    group_end;
  logic [32*LANES-1:0]     cand_instr;
  logic [7*LANES-1:0]      cand_attributes;
  logic [LANES-1:0]        cand_row;
  logic [3*LANES-1:0]      cand_slot;
  logic [63:0]             row_a_addr;
  logic [63:0]             row_b_addr;

  group_former #(
    .DECODE_LANES (LANES)
  ) u_former (
    .clk         (clk_pipe),
    .rst_n       (rst_core_n),
    .flush       (flush_valid),
    .fill_valid  (fill_valid),
    .fill_row    (fill_row),
    .fill_rules  (fill_rules),
    .can_send    (can_send),
    .entry_free  (entry_free),
    .seq_ready   (seq_ready),
    .seq_last    (seq_last),
    .seq_start   (seq_start),
    .seq_mode    (seq_mode),
    .head_next   (head_next),
    .oldest_next (oldest_next),
    .row_release (row_release),
    .pick        (pick),
    .pick_seq    (pick_seq),
    .slot_select (slot_select),
    .group_end   (group_end)
  );

  ibuf_rows #(
    .DECODE_LANES (LANES)
  ) u_rows (
    .clk             (clk_pipe),
    .rst_n           (rst_core_n),
    .fill_valid      (fill_valid),
    .fill_row        (fill_row),
    .fill_instr      (fill_instr),
    .fill_attributes (fill_attributes),
    .fill_addr       (fill_addr),
    .head_next       (head_next),
    .oldest_next     (oldest_next),
    .cand_instr      (cand_instr),
    .cand_attributes (cand_attributes),
    .cand_row        (cand_row),
    .cand_slot       (cand_slot),
    .row_a_addr      (row_a_addr),
    .row_b_addr      (row_b_addr)
  );

  // decode lanes
  logic [100*LANES-1:0] lane_op0;
  logic [100*LANES-1:0] lane_op1;

  for (genvar c = 0; c < LANES; c++) begin : gen_lane
    decode_lane u_lane (
      .clk        (clk_pipe),
      .instr      (cand_instr[32*c +: 32]),
      .attributes (cand_attributes[7*c +: 7]),
      .row        (cand_row[c]),
      .slot       (cand_slot[3*c +: 3]),
      .op0        (lane_op0[100*c +: 100]),
      .op1        (lane_op1[100*c +: 100])
    );
  end

  // microcode sequencer and store
  logic [499:0] seq_ops;
  logic [4:0]   seq_slot_valid;
  logic         seq_busy;
  logic [3:0]   ucode_en;
  logic [3:0]   ucode_wr_en;
  logic [7:0]   ucode_addr;
  logic [63:0]  ucode_wr_data;
  logic [255:0] ucode_rd_data;
  logic         ring_ucode_req;
  logic         ring_ucode_write;
  logic [9:0]   ring_ucode_addr;
  logic [63:0]  ring_ucode_wdata;
  logic         ring_ucode_grant;
  logic [63:0]  ring_ucode_rdata;

  ucode_seq u_seq (
    .clk            (clk_seq),
    .rst_n          (rst_core_n),
    .flush          (flush_valid),
    .seq_start      (seq_start),
    .head_instr     (cand_instr[31:0]),
    .head_taken     (cand_attributes[5]),
    .head_fault     (cand_attributes[6]),
    .head_row       (cand_row[0]),
    .head_slot      (cand_slot[2:0]),
    .pick_seq       (pick_seq),
    .seq_ready      (seq_ready),
    .seq_last       (seq_last),
    .seq_ops        (seq_ops),
    .seq_slot_valid (seq_slot_valid),
    .busy           (seq_busy),
    .ram_en         (ucode_en),
    .ram_wr_en      (ucode_wr_en),
    .ram_addr       (ucode_addr),
    .ram_wr_data    (ucode_wr_data),
    .ram_rd_data    (ucode_rd_data),
    .ring_req       (ring_ucode_req),
    .ring_write     (ring_ucode_write),
    .ring_addr      (ring_ucode_addr),
    .ring_wdata     (ring_ucode_wdata),
    .ring_grant     (ring_ucode_grant),
    .ring_rdata     (ring_ucode_rdata)
  );

  for (genvar j = 0; j < 4; j++) begin : gen_ucode_ram
    ucode_ram u_ucode_ram (
      .clk     (clk),
      .en      (ucode_en[j]),
      .wr_en   (ucode_wr_en[j]),
      .addr    (ucode_addr),
      .wr_data (ucode_wr_data),
      .rd_data (ucode_rd_data[64*j +: 64])
    );
  end

  // crossbar and rename port
  logic         stage_valid;
  logic         group_valid;
  logic [6:0]   group_tag;
  logic [4:0]   group_slot_valid;
  logic [499:0] group_ops;
  logic [255:0] group_record;
  logic [6:0]   alloc_tag;

  op_crossbar #(
    .DECODE_LANES (LANES)
  ) u_crossbar (
    .clk              (clk_pipe),
    .rst_n            (rst_core_n),
    .flush            (flush_valid),
    .pick             (pick),
    .pick_seq         (pick_seq),
    .slot_select      (slot_select),
    .group_end        (group_end),
    .seq_last         (seq_last),
    .pick_tag         (alloc_tag),
    .row_a_addr       (row_a_addr),
    .row_b_addr       (row_b_addr),
    .lane_op0         (lane_op0),
    .lane_op1         (lane_op1),
    .seq_ops          (seq_ops),
    .seq_slot_valid   (seq_slot_valid),
    .stage_valid      (stage_valid),
    .group_valid      (group_valid),
    .group_tag        (group_tag),
    .group_slot_valid (group_slot_valid),
    .group_ops        (group_ops),
    .group_record     (group_record)
  );

  rename_out u_rename (
    .clk               (clk_pipe),
    .clk_free          (clk),
    .rst_n             (rst_core_n),
    .flush             (flush_valid),
    .group_valid       (group_valid),
    .group_tag         (group_tag),
    .group_slot_valid  (group_slot_valid),
    .group_ops         (group_ops),
    .pick              (pick),
    .stage_valid       (stage_valid),
    .rename_credit     (rename_credit),
    .can_send          (can_send),
    .rename_valid      (rename_valid),
    .rename_tag        (rename_tag),
    .rename_slot_valid (rename_slot_valid),
    .rename_op         (rename_op)
  );

  // completion table and its record memories
  logic         gct_wr_en;
  logic [5:0]   gct_wr_addr;
  logic [255:0] gct_wr_data;
  logic         gct_rd_en;
  logic [5:0]   gct_rd_addr;
  logic [255:0] gct_rd_data;
  logic [6:0]   in_flight;
  logic         gct_busy;

  gct u_gct (
    .clk             (clk_gct),
    .rst_n           (rst_core_n),
    .alloc           (pick),
    .alloc_tag       (alloc_tag),
    .entry_free      (entry_free),
    .dispatch_valid  (group_valid),
    .dispatch_tag    (group_tag),
    .dispatch_mask   (group_slot_valid),
    .dispatch_record (group_record),
    .finish_valid    (finish_valid),
    .finish_tag      (finish_tag),
    .finish_slot     (finish_slot),
    .flush_valid     (flush_valid),
    .flush_tag       (flush_tag),
    .commit_valid    (commit_valid),
    .commit_tag      (commit_tag),
    .commit_record   (commit_record),
    .ram_wr_en       (gct_wr_en),
    .ram_wr_addr     (gct_wr_addr),
    .ram_wr_data     (gct_wr_data),
    .ram_rd_en       (gct_rd_en),
    .ram_rd_addr     (gct_rd_addr),
    .ram_rd_data     (gct_rd_data),
    .in_flight       (in_flight),
    .busy            (gct_busy)
  );

  for (genvar j = 0; j < 4; j++) begin : gen_gct_ram
    gct_ram u_gct_ram (
      .clk     (clk),
      .wr_en   (gct_wr_en),
      .wr_addr (gct_wr_addr),
      .wr_data (gct_wr_data[64*j +: 64]),
      .rd_en   (gct_rd_en),
      .rd_addr (gct_rd_addr),
      .rd_data (gct_rd_data[64*j +: 64])
    );
  end

  // ring station
  logic [15:0] status;
  logic        pipe_idle;
  logic        ring_busy;
  logic        ring_core_busy;

  assign pipe_idle = (occupancy == 7'd0) & !stage_valid & (in_flight == 7'd0) & !seq_mode;
  assign status    = {pipe_idle, seq_mode, in_flight, occupancy};

  ring_station u_ring (
    .ring_clk           (clk_ring),
    .ring_clk_free      (ring_clk),
    .ring_rst_n         (rst_ring_n),
    .core_rst_in_ring_n (core_rst_in_ring_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_station_id    (ring_station_id),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .ring_busy          (ring_busy),
    .clk                (clk_ring_core),
    .clk_free           (clk),
    .rst_n              (rst_core_n),
    .ring_rst_in_core_n (ring_rst_in_core_n),
    .core_busy          (ring_core_busy),
    .ucode_req          (ring_ucode_req),
    .ucode_write        (ring_ucode_write),
    .ucode_addr         (ring_ucode_addr),
    .ucode_wdata        (ring_ucode_wdata),
    .ucode_grant        (ring_ucode_grant),
    .ucode_rdata        (ring_ucode_rdata),
    .status             (status)
  );

  // activity and gate enables
  logic pipe_busy;

  assign pipe_busy = fetch_busy | pick | stage_valid;

  activity_ctrl u_activity (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (rst_ring_n),
    .fetch_busy       (fetch_busy),
    .pipe_busy        (pipe_busy),
    .gct_busy         (gct_busy),
    .seq_busy         (seq_busy),
    .ring_core_busy   (ring_core_busy),
    .ring_busy        (ring_busy),
    .fetch_valid      (fetch_valid),
    .flush_valid      (flush_valid),
    .ring_in_valid    (ring_in_valid),
    .enable_fetch     (enable_fetch),
    .enable_pipe      (enable_pipe),
    .enable_seq       (enable_seq),
    .enable_gct       (enable_gct),
    .enable_ring_core (enable_ring_core),
    .enable_ring      (enable_ring)
  );

endmodule
