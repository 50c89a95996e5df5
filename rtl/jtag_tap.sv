// IEEE 1149.1 test access port with the memory BIST control and status registers.
module jtag_tap (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic [13:0] control,       // MBIST_CTRL bits 13:0
  input  logic [8:0]  status_async   // MBIST_STATUS bits 8:0, from core_clk
);

  localparam logic [31:0] IDCODE_VALUE = 32'h15EA5001;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_CTRL   = 4'b1000;
  localparam logic [3:0] IR_STATUS = 4'b1001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  next_state;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic [8:0]  status;

  // STATUS SYNCHRONIZERS
  for (genvar i = 0; i < 9; i++) begin : g_status_sync
    sync_2ff u_sync (
      .clk   (tck),
      .rst_n (rst_n),
      .d     (status_async[i]),
      .q     (status[i])
    );
  end

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= next_state;
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      instruction       <= IR_IDCODE;
      instruction_shift <= '0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction       <= IR_IDCODE;
        CAPTURE_IR:       instruction_shift <= 4'b0001;
        SHIFT_IR:         instruction_shift <= {tdi, instruction_shift[3:1]};
        UPDATE_IR:        instruction       <= instruction_shift;
        default: ;
      endcase
    end
  end

  // DATA REGISTERS
  // One shift register serves all data registers. Its length follows the
  // instruction: 32 for IDCODE, 16 for MBIST_CTRL and MBIST_STATUS, 1 for BYPASS.
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      data_shift <= '0;
      control    <= '0;
    end else begin
      case (state)
        CAPTURE_DR: begin
          case (instruction)
            IR_IDCODE: data_shift <= IDCODE_VALUE;
            IR_CTRL:   data_shift <= {18'd0, control};
            IR_STATUS: data_shift <= {23'd0, status};
            default:   data_shift <= '0;
          endcase
        end
        SHIFT_DR: begin
          case (instruction)
            IR_IDCODE:         data_shift <= {tdi, data_shift[31:1]};
            IR_CTRL, IR_STATUS: data_shift <= {16'd0, tdi, data_shift[15:1]};
            default:           data_shift <= {31'd0, tdi};
          endcase
        end
        UPDATE_DR: begin
          if (instruction == IR_CTRL)
            control <= data_shift[13:0];
        end
        default: ;
      endcase
    end
  end

  // TDO
  // Launched on the falling edge of tck, half a cycle before the tester samples it.
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_DR)
      tdo <= data_shift[0];
    else if (state == SHIFT_IR)
      tdo <= instruction_shift[0];
    else
      tdo <= 1'b0;
  end

endmodule
