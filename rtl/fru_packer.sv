// Packer and staging queue control

module fru_packer
  import fru_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,
  input  logic                                  stage_reset,

  // Pass
  input  logic                                  pass_start,
  input  logic [DRAIN_GROUP-1:0][NODE_W-1:0]    pass_nodes,
  input  logic                                  pass_end,
  output logic                                  done,

  // Drain bus
  input  logic                                  rec_valid,
  output logic                                  rec_ready,
  input  logic [SLOT_W-1:0]                     rec_data,
  input  logic [$clog2(DRAIN_GROUP)-1:0]        rec_slot,

  // Staging queue
  input  logic                                  read_request,
  output logic                                  read_grant,
  output logic                                  stage_ce,
  output logic                                  stage_we,
  output logic [$clog2(STAGE_DEPTH)-1:0]        stage_addr,
  output logic [FLIT_W-1:0]                     stage_wdata,
  output logic [$clog2(STAGE_DEPTH):0]          stage_count,
  output logic                                  staging_empty
);

  localparam int GROUP = DRAIN_GROUP;
  localparam int SLOT_SEL_W = $clog2(GROUP);
  localparam int RECORDS = 4;
  localparam int DATA_W = SLOT_W - 1;
  localparam int PTR_W = $clog2(STAGE_DEPTH);

  logic                                   gated_clk;
  logic                                   pass_active;
  logic                                   flushing;
  logic [GROUP-1:0][NODE_W-1:0]           node_q;
  logic [GROUP-1:0][2:0]                  record_count;
  logic [DATA_W-1:0]                      record_data [GROUP][RECORDS];

  logic                                   take;
  logic                                   take_full;
  logic [GROUP-1:0]                       open_nonzero;
  logic                                   flush_any;
  logic [SLOT_SEL_W-1:0]                  flush_slot;
  logic                                   flush_emit;
  logic                                   emit;
  logic [SLOT_SEL_W-1:0]                  emit_slot;
  logic [FLIT_W-1:0]                      emit_flit;
  logic [1:0]                             write_position;

  logic                                   buffer_valid;
  logic                                   buffer_valid_next;
  logic [PTR_W-1:0]                       write_pointer;
  logic [PTR_W-1:0]                       read_pointer;
  logic                                   want_write;
  logic                                   want_read;
  logic                                   do_write;
  logic                                   prefer_read;

  // Gate the open-flit clock outside passes
  fru_clock_gate u_gate (
    .clk         (clk),
    .enable      (pass_active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Records arriving on the bus
  assign take = rec_valid & rec_ready;
  assign take_full = take & (record_count[rec_slot] == 3'd4);
  assign write_position = take_full ? 2'd0 : record_count[rec_slot][1:0];

  always_ff @(posedge gated_clk) begin
    for (int slot = 0; slot < GROUP; slot++) begin
      for (int position = 0; position < RECORDS; position++) begin
        if (take && rec_slot == SLOT_SEL_W'(slot) && write_position == 2'(position)) begin
          record_data[slot][position] <= rec_data[DATA_W-1:0];
        end
      end
    end
  end

  // Flush every open flit once the pass has ended
  always_comb begin
    for (int slot = 0; slot < GROUP; slot++) begin
      open_nonzero[slot] = (record_count[slot] != 3'd0);
    end
  end

  assign flush_any = |open_nonzero;

  always_comb begin
    flush_slot = '0;
    for (int slot = GROUP - 1; slot >= 0; slot--) begin
      if (open_nonzero[slot]) begin
        flush_slot = SLOT_SEL_W'(slot);
      end
    end
  end

  assign flush_emit = flushing & flush_any & ~buffer_valid;
  assign emit = take_full | flush_emit;
  assign emit_slot = flushing ? flush_slot : rec_slot;

  // Build the outgoing flit; positions past the count are sent as empty slots
  always_comb begin
    emit_flit = '0;
    for (int position = 0; position < RECORDS; position++) begin
      if (record_count[emit_slot] > 3'(position)) begin
        emit_flit[position*SLOT_W +: SLOT_W] = {1'b1, record_data[emit_slot][position]};
      end
    end
    emit_flit[FLIT_NODE_LSB +: NODE_W] = node_q[emit_slot];
    emit_flit[FLIT_LAST_BIT] = flushing;
  end

  // Pass bookkeeping
  always_ff @(posedge clk) begin
    if (pass_start) begin
      node_q <= pass_nodes;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_active <= 1'b0;
      flushing <= 1'b0;
      record_count <= '0;
    end else begin
      if (pass_start) begin
        pass_active <= 1'b1;
      end
      if (pass_end) begin
        flushing <= 1'b1;
      end
      if (flushing && !flush_any && !buffer_valid) begin
        flushing <= 1'b0;
        pass_active <= 1'b0;
      end
      if (take) begin
        record_count[rec_slot] <= take_full ? 3'd1 : record_count[rec_slot] + 3'd1;
      end
      if (flush_emit) begin
        record_count[flush_slot] <= 3'd0;
      end
    end
  end

  assign done = ~pass_active;

  // Every record on the bus is a valid slot
  assert property (@(posedge clk) disable iff (rst) take |-> rec_data[SLOT_VALID_BIT]);

  // Flit buffer in front of the staging macros
  assign buffer_valid_next = emit | (buffer_valid & ~do_write);

  always_ff @(posedge clk) begin
    if (emit) begin
      stage_wdata <= emit_flit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || stage_reset) begin
      buffer_valid <= 1'b0;
      rec_ready <= 1'b0;
    end else begin
      buffer_valid <= buffer_valid_next;
      rec_ready <= pass_active & ~flushing & ~pass_end & ~buffer_valid_next;
    end
  end

  // One macro access a cycle, writes and reads alternating when both wait
  assign want_write = buffer_valid & (stage_count != (PTR_W + 1)'(STAGE_DEPTH));
  assign want_read = read_request & (stage_count != '0);
  assign read_grant = want_read & (~want_write | prefer_read);
  assign do_write = want_write & ~read_grant;

  always_ff @(posedge clk) begin
    if (rst || stage_reset) begin
      stage_ce <= 1'b0;
      stage_we <= 1'b0;
      stage_addr <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      stage_count <= '0;
      prefer_read <= 1'b0;
    end else begin
      stage_ce <= do_write | read_grant;
      stage_we <= do_write;
      if (do_write) begin
        stage_addr <= write_pointer;
        write_pointer <= write_pointer + 1'b1;
        stage_count <= stage_count + 1'b1;
      end else if (read_grant) begin
        stage_addr <= read_pointer;
        read_pointer <= read_pointer + 1'b1;
        stage_count <= stage_count - 1'b1;
      end
      if (want_write && want_read) begin
        prefer_read <= ~prefer_read;
      end
    end
  end

  assign staging_empty = (stage_count == '0) & ~buffer_valid;

endmodule
