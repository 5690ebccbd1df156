// AXI4-Lite register file

module fru_regs
  import fru_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             isolate,
  input  logic                             scan_mode,
  // Leave address bits 1:0, reserved data bits and the upper strobes unread, as every access is a word access
  // and no register has those bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                      s_axi_awaddr,
  input  logic                             s_axi_awvalid,
  output logic                             s_axi_awready,
  input  logic [31:0]                      s_axi_wdata,
  input  logic [3:0]                       s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                             s_axi_wvalid,
  output logic                             s_axi_wready,
  output logic [1:0]                       s_axi_bresp,
  output logic                             s_axi_bvalid,
  input  logic                             s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                      s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                             s_axi_arvalid,
  output logic                             s_axi_arready,
  output logic [31:0]                      s_axi_rdata,
  output logic [1:0]                       s_axi_rresp,
  output logic                             s_axi_rvalid,
  input  logic                             s_axi_rready,
  input  logic                             core_rst,
  input  logic                             init_busy,
  input  logic                             step_closed,
  input  logic                             draining,
  input  logic                             idle,
  input  logic                             isolated,
  input  logic                             bist_running,
  input  logic                             bist_done,
  input  logic                             bist_refused,
  input  logic [6:0]                       stage_count,
  input  logic [5:0]                       credits,
  input  logic [NUM_BANKS-1:0]             overflow,
  input  logic [NUM_BANKS-1:0]             saturated,
  input  logic                             reserved_id,
  input  logic [31:0]                      accepted,
  input  logic [31:0]                      steps,
  input  logic [31:0]                      drain_cycles,
  input  logic [NUM_MACROS-1:0]            bist_fail,
  input  logic [NUM_BANKS-1:0][31:0]       collisions,
  input  logic [NUM_BANKS-1:0][31:0]       dropped,
  input  logic [NUM_BANKS-1:0][31:0]       saturations,
  output logic [5:0]                       credit_init,
  output logic                             clear
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'h4652_5501;
  localparam logic [5:0] CREDIT_INIT_RESET = 6'(EGRESS_CREDITS_RESET);

  // Word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_ERROR = 10'h003;
  localparam logic [9:0] ADDR_ACCEPTED = 10'h004;
  localparam logic [9:0] ADDR_STEPS = 10'h005;
  localparam logic [9:0] ADDR_DRAIN_CYCLES = 10'h006;
  localparam logic [9:0] ADDR_BIST_RESULT = 10'h007;

  logic        write_addr_held;
  logic [9:0]  write_addr;
  logic        write_data_held;
  logic        write_clear_bit;
  logic [5:0]  write_credit_init;
  logic [1:0]  write_strobe;
  logic        write_resp_pending;
  logic [1:0]  write_resp;
  logic        read_addr_held;
  logic [9:0]  read_addr;
  logic        read_resp_pending;
  logic [1:0]  read_resp;
  logic [31:0] read_data;
  logic        awready;
  logic        wready;
  logic        bvalid;
  logic        arready;
  logic        rvalid;
  logic        port_open;

  logic        aw_take;
  logic        w_take;
  logic        b_take;
  logic        ar_take;
  logic        r_take;
  logic        do_write;
  logic        do_read;
  logic        write_addr_held_next;
  logic        write_data_held_next;
  logic        write_resp_pending_next;
  logic        read_addr_held_next;
  logic        read_resp_pending_next;

  logic        write_clear;
  logic        write_ctrl;
  logic        write_mapped;
  logic [1:0]  write_resp_value;
  logic        read_mapped;
  logic        read_core;
  logic [31:0] read_value;
  logic [31:0] status_word;
  logic [31:0] error_word;
  logic [31:0] bist_word;
  logic [1:0]  counter_group;
  logic [2:0]  counter_bank;

  // Handshakes on registered readies and valids
  assign aw_take = s_axi_awvalid && s_axi_awready;
  assign w_take = s_axi_wvalid && s_axi_wready;
  assign b_take = s_axi_bvalid && s_axi_bready;
  assign ar_take = s_axi_arvalid && s_axi_arready;
  assign r_take = s_axi_rvalid && s_axi_rready;

  // Write once address and data are both held and the last response is gone
  assign do_write = write_addr_held && write_data_held && !write_resp_pending;
  assign do_read = read_addr_held && !read_resp_pending;

  assign write_addr_held_next = (write_addr_held && !do_write) || aw_take;
  assign write_data_held_next = (write_data_held && !do_write) || w_take;
  assign write_resp_pending_next = (write_resp_pending && !b_take) || do_write;
  assign read_addr_held_next = (read_addr_held && !do_read) || ar_take;
  assign read_resp_pending_next = (read_resp_pending && !r_take) || do_read;

  // Decode the write
  assign write_ctrl = write_addr == ADDR_CTRL;
  assign write_mapped = write_addr < 10'h020;
  assign write_clear = write_ctrl && write_strobe[1] && write_clear_bit;

  always_comb begin
    write_resp_value = OKAY;
    if (!write_mapped) begin
      write_resp_value = SLVERR;
    end else if (write_clear && core_rst) begin
      write_resp_value = SLVERR;
    end
  end

  // Assemble the status words
  assign status_word = {10'b0, credits, 1'b0, stage_count, bist_refused, bist_done, bist_running, isolated, idle, draining, step_closed, init_busy};
  assign error_word = {15'b0, reserved_id, saturated, overflow};
  assign bist_word = {14'b0, bist_running, bist_done, 6'b0, bist_fail};

  // Decode the read
  assign counter_group = read_addr[4:3];
  assign counter_bank = read_addr[2:0];
  assign read_mapped = read_addr < 10'h020;
  assign read_core = read_addr != ADDR_ID && read_addr != ADDR_CTRL;

  always_comb begin
    read_value = '0;
    case (counter_group)
      2'd1: read_value = collisions[counter_bank];
      2'd2: read_value = dropped[counter_bank];
      2'd3: read_value = saturations[counter_bank];
      default: begin
        case (read_addr[2:0])
          ADDR_ID[2:0]: read_value = ID_VALUE;
          ADDR_CTRL[2:0]: read_value = {26'b0, credit_init};
          ADDR_STATUS[2:0]: read_value = status_word;
          ADDR_ERROR[2:0]: read_value = error_word;
          ADDR_ACCEPTED[2:0]: read_value = accepted;
          ADDR_STEPS[2:0]: read_value = steps;
          ADDR_DRAIN_CYCLES[2:0]: read_value = drain_cycles;
          ADDR_BIST_RESULT[2:0]: read_value = bist_word;
        endcase
      end
    endcase
  end

  // Hold one transaction per channel
  always_ff @(posedge clk) begin
    if (rst) begin
      write_addr_held <= 1'b0;
      write_data_held <= 1'b0;
      write_resp_pending <= 1'b0;
      read_addr_held <= 1'b0;
      read_resp_pending <= 1'b0;
    end else begin
      write_addr_held <= write_addr_held_next;
      write_data_held <= write_data_held_next;
      write_resp_pending <= write_resp_pending_next;
      read_addr_held <= read_addr_held_next;
      read_resp_pending <= read_resp_pending_next;
    end
  end

  // Latch the address and data of each channel
  always_ff @(posedge clk) begin
    if (rst) begin
      write_addr <= '0;
      write_clear_bit <= 1'b0;
      write_credit_init <= '0;
      write_strobe <= '0;
      read_addr <= '0;
    end else begin
      if (aw_take) begin
        write_addr <= s_axi_awaddr[11:2];
      end
      if (w_take) begin
        write_clear_bit <= s_axi_wdata[8];
        write_credit_init <= s_axi_wdata[5:0];
        write_strobe <= s_axi_wstrb[1:0];
      end
      if (ar_take) begin
        read_addr <= s_axi_araddr[11:2];
      end
    end
  end

  // Answer the write and the read
  always_ff @(posedge clk) begin
    if (rst) begin
      write_resp <= OKAY;
      read_resp <= OKAY;
      read_data <= '0;
    end else begin
      if (do_write) begin
        write_resp <= write_resp_value;
      end
      if (do_read) begin
        if (!read_mapped) begin
          read_resp <= SLVERR;
          read_data <= '0;
        end else if (read_core && core_rst) begin
          read_resp <= SLVERR;
          read_data <= '0;
        end else begin
          read_resp <= OKAY;
          read_data <= read_value;
        end
      end
    end
  end

  // Update CTRL and pulse CLEAR for one cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_init <= CREDIT_INIT_RESET;
      clear <= 1'b0;
    end else begin
      clear <= 1'b0;
      if (do_write && write_ctrl && !(write_clear && core_rst)) begin
        if (write_strobe[0]) begin
          credit_init <= write_credit_init;
        end
        clear <= write_clear;
      end
    end
  end

  // Register readies and valids, closed from the first edge that samples isolate
  always_ff @(posedge clk) begin
    if (rst) begin
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      arready <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      awready <= !isolate && !write_addr_held_next;
      wready <= !isolate && !write_data_held_next;
      bvalid <= !isolate && write_resp_pending_next;
      arready <= !isolate && !read_addr_held_next && !read_resp_pending_next;
      rvalid <= !isolate && read_resp_pending_next;
    end
  end

  // Close the port at once on reset and in scan mode. Both come from a flop of this domain or a
  // constant of the mode, so the gate keeps the outputs timed against s_axi_aclk.
  assign port_open = !rst && !scan_mode;
  assign s_axi_awready = awready && port_open;
  assign s_axi_wready = wready && port_open;
  assign s_axi_bvalid = bvalid && port_open;
  assign s_axi_arready = arready && port_open;
  assign s_axi_rvalid = rvalid && port_open;

  // Show response fields only with their valid
  assign s_axi_bresp = s_axi_bvalid ? write_resp : OKAY;
  assign s_axi_rresp = s_axi_rvalid ? read_resp : OKAY;
  assign s_axi_rdata = s_axi_rvalid ? read_data : '0;

endmodule
