// Test access port

module fru_tap
  import fru_pkg::*;
(
  input  logic                  tck,
  input  logic                  trst_n,
  input  logic                  tms,
  input  logic                  tdi,
  output logic                  tdo,
  input  logic [NUM_MACROS-1:0] bist_fail,
  input  logic                  bist_done,
  input  logic                  bist_running,
  input  logic                  bist_refused,
  output logic                  isolation_request,
  output logic                  bist_start_request
);

  // Controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'h1;
  localparam logic [3:0] SELECT_DR = 4'h2;
  localparam logic [3:0] CAPTURE_DR = 4'h3;
  localparam logic [3:0] SHIFT_DR = 4'h4;
  localparam logic [3:0] EXIT1_DR = 4'h5;
  localparam logic [3:0] PAUSE_DR = 4'h6;
  localparam logic [3:0] EXIT2_DR = 4'h7;
  localparam logic [3:0] UPDATE_DR = 4'h8;
  localparam logic [3:0] SELECT_IR = 4'h9;
  localparam logic [3:0] CAPTURE_IR = 4'hA;
  localparam logic [3:0] SHIFT_IR = 4'hB;
  localparam logic [3:0] EXIT1_IR = 4'hC;
  localparam logic [3:0] PAUSE_IR = 4'hD;
  localparam logic [3:0] EXIT2_IR = 4'hE;
  localparam logic [3:0] UPDATE_IR = 4'hF;

  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [3:0] BYPASS = 4'b1111;
  localparam logic [3:0] MBIST_START = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  localparam logic [3:0] INTEST = 4'b1010;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  ir;
  logic [3:0]  ir_next;
  logic [3:0]  ir_shift;
  logic [3:0]  ir_shift_next;
  logic        bypass;
  logic        bypass_next;
  logic [15:0] status;
  logic [15:0] status_next;
  logic        tdo_next;

  // Follow TMS through the 16 states
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // Capture and shift the instruction
  always_comb begin
    ir_shift_next = ir_shift;
    if (state == CAPTURE_IR) begin
      ir_shift_next = IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift_next = {tdi, ir_shift[3:1]};
    end
  end

  // Load the instruction on the rising edge that leaves Update-IR, half a cycle after the standard's
  // falling edge, so that every TAP register uses one edge. Test-Logic-Reset selects BYPASS.
  always_comb begin
    ir_next = ir;
    if (state_next == TEST_LOGIC_RESET) begin
      ir_next = BYPASS;
    end else if (state == UPDATE_IR) begin
      ir_next = ir_shift;
    end
  end

  // Capture and shift the data registers
  always_comb begin
    bypass_next = bypass;
    status_next = status;
    if (state == CAPTURE_DR) begin
      bypass_next = 1'b0;
      status_next = {3'b000, bist_refused, bist_running, bist_done, bist_fail};
    end else if (state == SHIFT_DR) begin
      bypass_next = tdi;
      status_next = {tdi, status[15:1]};
    end
  end

  // Drive the bit that the next rising edge will see, and 0 outside the shift states
  always_comb begin
    tdo_next = 1'b0;
    if (state_next == SHIFT_IR) begin
      tdo_next = ir_shift_next[0];
    end else if (state_next == SHIFT_DR) begin
      tdo_next = (ir == MBIST_STATUS) ? status_next[0] : bypass_next;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
      ir <= BYPASS;
      ir_shift <= IR_CAPTURE;
      bypass <= 1'b0;
      status <= '0;
      tdo <= 1'b0;
      isolation_request <= 1'b0;
      bist_start_request <= 1'b0;
    end else begin
      state <= state_next;
      ir <= ir_next;
      ir_shift <= ir_shift_next;
      bypass <= bypass_next;
      status <= status_next;
      tdo <= tdo_next;
      isolation_request <= ir_next == MBIST_START || ir_next == MBIST_STATUS || ir_next == INTEST;
      if (state_next == TEST_LOGIC_RESET || state == CAPTURE_IR) begin
        bist_start_request <= 1'b0;
      end else if (state == UPDATE_IR && ir_shift == MBIST_START) begin
        bist_start_request <= 1'b1;
      end
    end
  end

endmodule
