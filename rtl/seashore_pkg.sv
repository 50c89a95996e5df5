// Shared types and codes of the top-level units.
package seashore_pkg;

  // STATUS CODES
  localparam logic [3:0] STATUS_CREDIT         = 4'd0;
  localparam logic [3:0] STATUS_RESYNC         = 4'd1;
  localparam logic [3:0] STATUS_DECODE_FAILED  = 4'd2;
  localparam logic [3:0] STATUS_REVEAL_TIMEOUT = 4'd3;
  localparam logic [3:0] STATUS_NO_CREDIT      = 4'd4;
  localparam logic [3:0] STATUS_BAD_FRAME      = 4'd5;
  localparam logic [3:0] STATUS_TABLE_ERROR    = 4'd6;
  localparam logic [3:0] STATUS_NO_TABLE       = 4'd7;
  localparam logic [3:0] STATUS_WATCHDOG       = 4'd8;
  localparam logic [3:0] STATUS_BAD_CONFIG     = 4'd9;
  localparam logic [3:0] STATUS_BAD_PACKET     = 4'd10;

  // PACKET TYPES
  localparam logic [3:0] INPUT_CONFIG          = 4'd1;
  localparam logic [3:0] INPUT_TABLE           = 4'd2;
  localparam logic [3:0] INPUT_FRAME           = 4'd3;
  localparam logic [3:0] INPUT_REVEAL          = 4'd4;
  localparam logic [3:0] OUTPUT_FRAME          = 4'd1;
  localparam logic [3:0] OUTPUT_STATUS         = 4'd2;
  localparam logic [3:0] OUTPUT_REQUEST        = 4'd3;

  // LOAD-CHANNEL JOBS
  localparam logic [3:0] JOB_TABLE             = 4'd1;
  localparam logic [3:0] JOB_FRAME             = 4'd2;
  localparam logic [3:0] JOB_REVEAL            = 4'd3;

  // CORE OUTCOMES
  localparam logic [3:0] OUTCOME_SUCCESS       = 4'd0;
  localparam logic [3:0] OUTCOME_FAILED        = 4'd1;
  localparam logic [3:0] OUTCOME_WATCHDOG      = 4'd2;
  localparam logic [3:0] OUTCOME_NO_TABLE      = 4'd3;

  localparam logic [13:0] FRAME_BITS           = 14'd9216;
  localparam int          STAGE_WORDS          = 360;    // 32-bit words a slot

  // Parameters a frame takes when its header word is accepted.
  typedef struct packed {
    logic [7:0]  tag;
    logic [5:0]  cap;
    logic [6:0]  magnitude;
    logic [13:0] punctured;
    logic [13:0] shortened;
    logic [13:0] a;
    logic [13:0] a_inv;
    logic [13:0] b;
    logic [3:0]  rounds;
    logic [13:0] block;
    logic [15:0] timeout;
  } frame_record_t;

  // Job header words shared by frame and reveal jobs.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [31:0] job_word(input logic [3:0] job, input frame_record_t record,
                                           input logic [1:0] offset_code,
                                           input logic [13:0] revealed_old,
                                           input logic [13:0] revealed,
                                           input logic [2:0] index);
    case (index)
      3'd0:    return {job, record.tag, record.cap, 5'd0, offset_code, record.magnitude};
      3'd1:    return {4'd0, record.shortened, record.punctured};
      3'd2:    return {4'd0, revealed_old, revealed};
      3'd3:    return {4'd0, record.b, record.a};
      default: return {18'd0, record.a_inv};
    endcase
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
