// Force return unit

module fru
  import fru_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               ingress_valid,
  output logic               ingress_ready,
  input  logic [FLIT_W-1:0]  ingress_data,

  output logic               egress_valid,
  output logic [FLIT_W-1:0]  egress_data,
  input  logic               egress_credit,

  input  logic               s_axi_aclk,
  input  logic               s_axi_aresetn,
  input  logic [11:0]        s_axi_awaddr,
  input  logic               s_axi_awvalid,
  output logic               s_axi_awready,
  input  logic [31:0]        s_axi_wdata,
  input  logic [3:0]         s_axi_wstrb,
  input  logic               s_axi_wvalid,
  output logic               s_axi_wready,
  output logic [1:0]         s_axi_bresp,
  output logic               s_axi_bvalid,
  input  logic               s_axi_bready,
  input  logic [11:0]        s_axi_araddr,
  input  logic               s_axi_arvalid,
  output logic               s_axi_arready,
  output logic [31:0]        s_axi_rdata,
  output logic [1:0]         s_axi_rresp,
  output logic               s_axi_rvalid,
  input  logic               s_axi_rready,

  input  logic               tap_tck,
  input  logic               tap_trst_n,
  input  logic               tap_tms,
  input  logic               tap_tdi,
  output logic               tap_tdo,

  input  logic               scan_en,
  input  logic               scan_mode,
  // Scan chains are stitched after placement, so the inputs stay unread here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]        scan_out
);

  localparam int GROUP = DRAIN_GROUP;
  localparam int SLOT_SEL_W = $clog2(GROUP);
  localparam int STAGE_ADDR_W = $clog2(STAGE_DEPTH);
  localparam int HALF_W = FLIT_W / 2;
  localparam int EAST_COPIES = 16;

  // Resets
  logic rst;
  logic axi_rst;

  // Isolation and test
  logic tap_isolation;
  logic tap_bist_request;
  logic iso_sync;
  logic bist_request_sync;
  logic iso_early;
  logic iso_late;
  logic [EAST_COPIES-1:0] iso_east;
  logic mbist_start;
  logic mbist_running;
  logic mbist_done;
  logic mbist_sel;
  logic [NUM_MACROS-1:0] mbist_fail;
  logic [NUM_MACROS-1:0] tap_fail;
  logic tap_done;
  logic tap_running;
  logic tap_refused;
  logic mbist_bank_ce;
  logic mbist_bank_we;
  logic [INDEX_W-1:0] mbist_bank_addr;
  logic [RECORD_W-1:0] mbist_bank_wdata;
  logic mbist_stage_ce;
  logic mbist_stage_we;
  logic [STAGE_ADDR_W-1:0] mbist_stage_addr;
  logic [HALF_W-1:0] mbist_stage_wdata;
  logic [1:0][HALF_W-1:0] stage_rdata;

  // Sequencer
  logic seq_hold;
  logic seq_init_busy;
  logic seq_refused;
  logic bank_init_start;
  logic stage_reset;

  // Registers
  logic [5:0] credit_init;
  logic clear;

  // Ingress and fan-out
  logic core_ingress_valid;
  logic core_ingress_ready;
  logic ingress_open;
  logic flit_valid;
  logic flit_ready;
  logic [NUM_LANES*SLOT_W-1:0] flit_data;
  logic step_end;
  logic flit_accepted;
  logic ingress_empty;
  logic [NUM_LANES-1:0] lane_valid;
  logic [NUM_LANES-1:0] lane_ready;
  logic [NUM_LANES-1:0][SLOT_W-1:0] lane_slot;
  logic [NUM_LANES-1:0][BANK_W-1:0] lane_bank;
  logic [NUM_LANES-1:0][INDEX_W-1:0] lane_index;
  logic reserved_id;
  logic [2:0] accepted_count;
  logic fanout_empty;
  logic xbar_empty;
  logic pipeline_empty;

  // Banks
  logic [NUM_BANKS-1:0] bank_valid;
  logic [NUM_BANKS-1:0] bank_ready;
  logic [NUM_BANKS-1:0][ID_W-1:0] bank_id;
  logic [NUM_BANKS-1:0][SUMS_W-1:0] bank_force;
  logic [NUM_BANKS-1:0][INDEX_W-1:0] bank_index;
  logic [NUM_BANKS-1:0] bypass_valid;
  logic [NUM_BANKS-1:0] bypass_ready;
  logic [NUM_BANKS-1:0][ID_W-1:0] bypass_id;
  logic [NUM_BANKS-1:0][SUMS_W-1:0] bypass_force;
  logic [NUM_BANKS-1:0][INDEX_W-1:0] bypass_index;
  logic [NUM_BANKS-1:0] sram_ce;
  logic [NUM_BANKS-1:0] sram_we;
  logic [NUM_BANKS-1:0][INDEX_W-1:0] sram_addr;
  logic [NUM_BANKS-1:0][RECORD_W-1:0] sram_wdata;
  logic [NUM_BANKS-1:0][RECORD_W-1:0] sram_rdata;
  logic [NUM_BANKS-1:0] bank_init_busy;
  logic [NUM_BANKS-1:0] bank_empty;
  logic [NUM_BANKS-1:0] alloc_valid;
  logic [NUM_BANKS-1:0][NODE_W-1:0] alloc_node;
  logic [NUM_BANKS-1:0] bank_drain_busy;
  logic [NUM_BANKS-1:0] bank_rec_valid;
  logic [NUM_BANKS-1:0] bank_rec_ready;
  logic [NUM_BANKS-1:0][SLOT_W-1:0] bank_rec_data;
  logic [NUM_BANKS-1:0][NODE_W-1:0] bank_rec_node;
  logic [NUM_BANKS-1:0][31:0] collisions;
  logic [NUM_BANKS-1:0][31:0] dropped;
  logic [NUM_BANKS-1:0][31:0] saturations;
  logic [NUM_BANKS-1:0] overflow_flag;
  logic [NUM_BANKS-1:0] saturated_flag;

  // Drain, packer and egress
  logic drain_start;
  logic drain_last;
  logic [GROUP-1:0][NODE_W-1:0] drain_nodes;
  logic [GROUP-1:0] drain_node_valid;
  logic rec_valid;
  logic rec_ready;
  logic [SLOT_W-1:0] rec_data;
  logic [SLOT_SEL_W-1:0] rec_slot;
  logic pass_start;
  logic pass_end;
  logic packer_done;
  logic staging_empty;
  logic egress_idle;
  logic reopen;
  logic step_closed;
  logic draining;
  logic core_idle;
  logic [31:0] accepted_total;
  logic [31:0] steps;
  logic [31:0] drain_cycles;
  logic reserved_flag;
  logic read_request;
  logic read_grant;
  logic stage_ce;
  logic stage_we;
  logic [STAGE_ADDR_W-1:0] stage_addr;
  logic [FLIT_W-1:0] stage_wdata;
  logic [STAGE_ADDR_W:0] stage_count;
  logic core_egress_valid;
  logic [FLIT_W-1:0] core_egress_data;
  logic [5:0] credits;

  assign scan_out = '0;

  // Reset synchronizers
  fru_reset_sync u_core_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  fru_reset_sync u_axi_reset (
    .clk       (s_axi_aclk),
    .reset_n   (s_axi_aresetn),
    .scan_mode (scan_mode),
    .rst       (axi_rst)
  );

  // TAP and its crossings
  fru_tap u_tap (
    .tck                (tap_tck),
    .trst_n             (tap_trst_n),
    .tms                (tap_tms),
    .tdi                (tap_tdi),
    .tdo                (tap_tdo),
    .bist_fail          (tap_fail),
    .bist_done          (tap_done),
    .bist_running       (tap_running),
    .bist_refused       (tap_refused),
    .isolation_request  (tap_isolation),
    .bist_start_request (tap_bist_request)
  );

  fru_sync #(.WIDTH(2)) u_sync_request (
    .clk (clk),
    .d   ({tap_isolation, tap_bist_request}),
    .q   ({iso_sync, bist_request_sync})
  );

  fru_sync #(.WIDTH(NUM_MACROS + 3)) u_sync_status (
    .clk (tap_tck),
    .d   ({seq_refused, mbist_running, mbist_done, mbist_fail}),
    .q   ({tap_refused, tap_running, tap_done, tap_fail})
  );

  // Isolation: the egress stops on the early signal, the gates follow one cycle later
  always_ff @(posedge clk) begin
    iso_early <= iso_sync | mbist_running;
    iso_late <= iso_early;
  end

  // Copies of the late signal for the east gates, so no output waits on a 513-load net; synthesis
  // must keep them apart.
  always_ff @(posedge clk) begin
    iso_east <= {EAST_COPIES{iso_early}};
  end

  fru_isolation #(.EAST_COPIES(EAST_COPIES)) u_isolation (
    .iso_west           (iso_late),
    .iso_east           (iso_east),
    .scan_mode          (scan_mode),
    .ingress_valid      (ingress_valid),
    .core_ingress_valid (core_ingress_valid),
    .core_ingress_ready (core_ingress_ready),
    .ingress_ready      (ingress_ready),
    .core_egress_valid  (core_egress_valid),
    .core_egress_data   (core_egress_data),
    .egress_valid       (egress_valid),
    .egress_data        (egress_data)
  );

  // Register file
  fru_regs u_regs (
    .clk           (s_axi_aclk),
    .rst           (axi_rst),
    .isolate       (iso_late | scan_mode),
    .scan_mode     (scan_mode),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .core_rst      (rst),
    .init_busy     (seq_init_busy),
    .step_closed   (step_closed),
    .draining      (draining),
    .idle          (core_idle),
    .isolated      (iso_late),
    .bist_running  (mbist_running),
    .bist_done     (mbist_done),
    .bist_refused  (seq_refused),
    .stage_count   (stage_count),
    .credits       (credits),
    .overflow      (overflow_flag),
    .saturated     (saturated_flag),
    .reserved_id   (reserved_flag),
    .accepted      (accepted_total),
    .steps         (steps),
    .drain_cycles  (drain_cycles),
    .bist_fail     (mbist_fail),
    .collisions    (collisions),
    .dropped       (dropped),
    .saturations   (saturations),
    .credit_init   (credit_init),
    .clear         (clear)
  );

  // Initialization and BIST start
  fru_sequencer u_sequencer (
    .clk             (clk),
    .rst             (rst),
    .clear           (clear),
    .bist_request    (bist_request_sync),
    .core_idle       (core_idle),
    .mbist_start     (mbist_start),
    .mbist_running   (mbist_running),
    .bank_init_start (bank_init_start),
    .bank_init_busy  (|bank_init_busy),
    .stage_reset     (stage_reset),
    .hold            (seq_hold),
    .init_busy       (seq_init_busy),
    .refused         (seq_refused)
  );

  fru_mbist u_mbist (
    .clk         (clk),
    .rst         (rst),
    .start       (mbist_start),
    .bist_sel    (mbist_sel),
    .bank_ce     (mbist_bank_ce),
    .bank_we     (mbist_bank_we),
    .bank_addr   (mbist_bank_addr),
    .bank_wdata  (mbist_bank_wdata),
    .bank_rdata  (sram_rdata),
    .stage_ce    (mbist_stage_ce),
    .stage_we    (mbist_stage_we),
    .stage_addr  (mbist_stage_addr),
    .stage_wdata (mbist_stage_wdata),
    .stage_rdata (stage_rdata),
    .fail        (mbist_fail),
    .done        (mbist_done),
    .running     (mbist_running)
  );

  // Ingress
  assign ingress_open = ~seq_hold & ~step_closed;

  fru_ingress u_ingress (
    .clk               (clk),
    .rst               (rst),
    .open              (ingress_open),
    .reopen            (reopen),
    .in_valid          (core_ingress_valid),
    .in_ready          (core_ingress_ready),
    .in_data           (ingress_data),
    .out_valid         (flit_valid),
    .out_ready         (flit_ready),
    .out_data          (flit_data),
    .step_end_accepted (step_end),
    .flit_accepted     (flit_accepted),
    .accepted_count    (accepted_count),
    .reserved_id       (reserved_id),
    .empty             (ingress_empty)
  );

  fru_fanout u_fanout (
    .clk            (clk),
    .rst            (rst),
    .in_valid       (flit_valid),
    .in_ready       (flit_ready),
    .in_data        (flit_data),
    .lane_valid     (lane_valid),
    .lane_ready     (lane_ready),
    .lane_slot      (lane_slot),
    .lane_bank      (lane_bank),
    .lane_index     (lane_index),
    .empty          (fanout_empty)
  );

  // Crossbar
  fru_xbar u_xbar (
    .clk          (clk),
    .rst          (rst),
    .lane_valid   (lane_valid),
    .lane_ready   (lane_ready),
    .lane_bank    (lane_bank),
    .lane_index   (lane_index),
    .lane_slot    (lane_slot),
    .bank_valid   (bank_valid),
    .bank_ready   (bank_ready),
    .bank_id      (bank_id),
    .bank_force   (bank_force),
    .bank_index   (bank_index),
    .bypass_ready (bypass_ready),
    .bypass_valid (bypass_valid),
    .bypass_id    (bypass_id),
    .bypass_force (bypass_force),
    .bypass_index (bypass_index),
    .empty        (xbar_empty)
  );

  // Accumulator banks and their macros
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    fru_bank #(.BANK(bank)) u_bank (
      .clk              (clk),
      .rst              (rst),
      .in_valid         (bank_valid[bank]),
      .in_ready         (bank_ready[bank]),
      .in_id            (bank_id[bank]),
      .in_force         (bank_force[bank]),
      .in_index         (bank_index[bank]),
      .bypass_ready     (bypass_ready[bank]),
      .bypass_valid     (bypass_valid[bank]),
      .bypass_id        (bypass_id[bank]),
      .bypass_force     (bypass_force[bank]),
      .bypass_index     (bypass_index[bank]),
      .sram_ce          (sram_ce[bank]),
      .sram_we          (sram_we[bank]),
      .sram_addr        (sram_addr[bank]),
      .sram_wdata       (sram_wdata[bank]),
      .sram_rdata       (sram_rdata[bank]),
      .init_start       (bank_init_start),
      .init_busy        (bank_init_busy[bank]),
      .drain_start      (drain_start),
      .drain_nodes      (drain_nodes),
      .drain_node_valid (drain_node_valid),
      .drain_last       (drain_last),
      .rec_valid        (bank_rec_valid[bank]),
      .rec_ready        (bank_rec_ready[bank]),
      .rec_data         (bank_rec_data[bank]),
      .rec_node         (bank_rec_node[bank]),
      .drain_busy       (bank_drain_busy[bank]),
      .alloc_valid      (alloc_valid[bank]),
      .alloc_node       (alloc_node[bank]),
      .empty            (bank_empty[bank]),
      .collisions       (collisions[bank]),
      .dropped          (dropped[bank]),
      .saturations      (saturations[bank]),
      .overflow_flag    (overflow_flag[bank]),
      .saturated_flag   (saturated_flag[bank]),
      .clear            (clear)
    );

    fru_sram_bank u_sram (
      .clk        (clk),
      .bist_sel   (mbist_sel),
      .ce         (sram_ce[bank]),
      .we         (sram_we[bank]),
      .addr       (sram_addr[bank]),
      .wdata      (sram_wdata[bank]),
      .bist_ce    (mbist_bank_ce),
      .bist_we    (mbist_bank_we),
      .bist_addr  (mbist_bank_addr),
      .bist_wdata (mbist_bank_wdata),
      .rdata      (sram_rdata[bank])
    );
  end

  assign pipeline_empty = ingress_empty & fanout_empty & xbar_empty & (&bank_empty);

  // Step control and drain
  fru_drain u_drain (
    .clk              (clk),
    .rst              (rst),
    .clear            (clear),
    .step_end         (step_end),
    .flit_accepted    (flit_accepted),
    .accepted_count   (accepted_count),
    .reserved_id      (reserved_id),
    .pipeline_empty   (pipeline_empty),
    .alloc_valid      (alloc_valid),
    .alloc_node       (alloc_node),
    .drain_start      (drain_start),
    .drain_nodes      (drain_nodes),
    .drain_node_valid (drain_node_valid),
    .drain_last       (drain_last),
    .bank_drain_busy  (bank_drain_busy),
    .bank_rec_valid   (bank_rec_valid),
    .bank_rec_ready   (bank_rec_ready),
    .bank_rec_data    (bank_rec_data),
    .bank_rec_node    (bank_rec_node),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_data         (rec_data),
    .rec_slot         (rec_slot),
    .pass_start       (pass_start),
    .pass_end         (pass_end),
    .packer_done      (packer_done),
    .staging_empty    (staging_empty),
    .egress_idle      (egress_idle),
    .reopen           (reopen),
    .step_closed      (step_closed),
    .draining         (draining),
    .idle             (core_idle),
    .accepted_total   (accepted_total),
    .steps            (steps),
    .drain_cycles     (drain_cycles),
    .reserved_flag    (reserved_flag)
  );

  // Packer and staging queue
  fru_packer u_packer (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .stage_reset   (stage_reset),
    .pass_start    (pass_start),
    .pass_nodes    (drain_nodes),
    .pass_end      (pass_end),
    .done          (packer_done),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .rec_slot      (rec_slot),
    .read_request  (read_request),
    .read_grant    (read_grant),
    .stage_ce      (stage_ce),
    .stage_we      (stage_we),
    .stage_addr    (stage_addr),
    .stage_wdata   (stage_wdata),
    .stage_count   (stage_count),
    .staging_empty (staging_empty)
  );

  for (genvar half = 0; half < 2; half++) begin : g_stage
    fru_sram_stage u_sram (
      .clk        (clk),
      .bist_sel   (mbist_sel),
      .ce         (stage_ce),
      .we         (stage_we),
      .addr       (stage_addr),
      .wdata      (stage_wdata[half*HALF_W +: HALF_W]),
      .bist_ce    (mbist_stage_ce),
      .bist_we    (mbist_stage_we),
      .bist_addr  (mbist_stage_addr),
      .bist_wdata (mbist_stage_wdata),
      .rdata      (stage_rdata[half])
    );
  end

  // Egress
  fru_egress u_egress (
    .clk          (clk),
    .rst          (rst),
    .credit_init  (credit_init),
    .credit_in    (egress_credit),
    .iso_early    (iso_early),
    .iso_late     (iso_late),
    .read_request (read_request),
    .read_grant   (read_grant),
    .stage_rdata  (stage_rdata),
    .out_valid    (core_egress_valid),
    .out_data     (core_egress_data),
    .credits      (credits),
    .idle         (egress_idle)
  );

endmodule
