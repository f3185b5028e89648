module tap_controller (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  output logic         bist_start,
  input  logic         bist_done,
  input  logic [11:0]  bist_fail,
  input  logic [131:0] bist_fail_address
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  localparam logic [3:0] INSTRUCTION_BIST_CONTROL = 4'b0010;
  localparam logic [3:0] INSTRUCTION_BIST_STATUS  = 4'b0011;
  localparam logic [3:0] INSTRUCTION_BYPASS       = 4'b1111;
  localparam int         STATUS_BITS              = 145;

  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;  // update-ir
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  logic [3:0] instruction_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= 4'b0001;
      instruction       <= INSTRUCTION_BYPASS;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= INSTRUCTION_BYPASS;
        CAPTURE_IR:       instruction_shift <= 4'b0001;
        SHIFT_IR:         instruction_shift <= {tdi, instruction_shift[3:1]};
        UPDATE_IR:        instruction <= instruction_shift;
        default:          ;
      endcase
    end
  end

  logic select_control;
  logic select_status;

  assign select_control = instruction == INSTRUCTION_BIST_CONTROL;
  assign select_status  = instruction == INSTRUCTION_BIST_STATUS;

  // bist done from clk, qualifies the status capture
  logic done_meta;
  logic done_sync;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_meta <= 1'b0;
      done_sync <= 1'b0;
    end else begin
      done_meta <= bist_done;
      done_sync <= done_meta;
    end
  end

  // data registers
  logic                   bypass_shift;
  logic                   control_shift;
  logic [STATUS_BITS-1:0] status_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bypass_shift  <= 1'b0;
      control_shift <= 1'b0;
      status_shift  <= '0;
      bist_start    <= 1'b0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: begin
          bist_start <= 1'b0;
        end
        CAPTURE_DR: begin
          if (select_status) begin
            status_shift <= done_sync ? {bist_fail_address, bist_fail, 1'b1} : '0;
          end else if (select_control) begin
            control_shift <= bist_start;
          end else begin
            bypass_shift <= 1'b0;
          end
        end
        SHIFT_DR: begin
          if (select_status) begin
            status_shift <= {tdi, status_shift[STATUS_BITS-1:1]};
          end else if (select_control) begin
            control_shift <= tdi;
          end else begin
            bypass_shift <= tdi;
          end
        end
        UPDATE_DR: begin
          if (select_control) begin
            bist_start <= control_shift;
          end
        end
        default: ;
      endcase
    end
  end

  // tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= select_status ? status_shift[0] : select_control ? control_shift : bypass_shift;
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
