// Staging slot and table-copy bookkeeping, with the port arbitration of both staging macros.
module frame_staging
  import seashore_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                clear,

  // parser side
  output logic                frame_slot_free,
  output logic                frame_slot,
  input  logic                frame_open,
  input  frame_record_t       frame_record,
  input  logic [1:0]          frame_offset_code,
  input  logic                frame_commit,
  input  logic                frame_abort,
  output logic [1:0]          table_slot,
  input  logic                table_open,
  input  logic                table_commit,
  input  logic [6:0]          table_entries,
  input  logic                table_abort,
  input  logic                write,
  input  logic                write_macro,
  input  logic [8:0]          write_address,
  input  logic [31:0]         write_data,

  // dispatcher side
  output logic                ready,
  output logic                ready_slot,
  input  logic                view_slot,
  output frame_record_t       view_record,
  output logic [1:0]          view_offset_code,
  output logic                view_table_valid,
  output logic [1:0]          view_table,
  output logic [6:0]          view_table_entries,
  input  logic                take,
  input  logic                release_slot,
  input  logic                release_index,
  input  logic                read,
  input  logic                read_macro,
  input  logic [8:0]          read_address,
  output logic                read_grant,
  output logic                table_reused,
  output logic [1:0]          table_reused_slot,

  // staging macros
  output logic [1:0]          macro_req,
  output logic [1:0]          macro_we,
  output logic [8:0]          macro_address [2],
  output logic [31:0]         macro_data,

  output logic [1:0]          staged,                // slots in use
  output logic                idle
);

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_FILLING,
    SLOT_READY,
    SLOT_TAKEN
  } slot_state_t;

  slot_state_t [1:0] slot_state;
  frame_record_t slot_record [2];
  logic [1:0]    slot_offset [2];               // min-sum offset XOR 1
  logic [1:0][1:0] slot_table;
  logic [1:0]    slot_table_valid;
  logic          filling_slot;
  logic          oldest;                        // the slot filled first of those in use

  logic [3:0][6:0] table_length;
  logic [1:0]    current_table;
  logic          current_valid;
  logic [1:0]    incoming_table;
  logic          incoming_active;
  logic [3:0]    table_free;

  // TABLE COPIES
  // A copy stays while it is the table in force or any staged frame took it.
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      table_free[t] = 1'b1;
      if (current_valid && current_table == 2'(t))
        table_free[t] = 1'b0;
      if (incoming_active && incoming_table == 2'(t))
        table_free[t] = 1'b0;
      for (int s = 0; s < 2; s++)
        if (slot_state[s] != SLOT_FREE && slot_table_valid[s] && slot_table[s] == 2'(t))
          table_free[t] = 1'b0;
    end
  end

  always_comb begin
    table_slot = 2'd0;
    for (int t = 3; t >= 0; t--)
      if (table_free[t])
        table_slot = 2'(t);
  end

  assign table_reused      = table_open;
  assign table_reused_slot = table_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_table   <= '0;
      current_valid   <= 1'b0;
      incoming_table  <= '0;
      incoming_active <= 1'b0;
      for (int t = 0; t < 4; t++)
        table_length[t] <= '0;
    end else if (clear) begin
      current_valid   <= 1'b0;
      incoming_active <= 1'b0;
    end else begin
      if (table_open) begin
        incoming_table  <= table_slot;
        incoming_active <= 1'b1;
      end
      if (table_commit) begin
        current_table                <= incoming_table;
        current_valid                <= 1'b1;
        table_length[incoming_table] <= table_entries;
        incoming_active              <= 1'b0;
      end
      if (table_abort)
        incoming_active <= 1'b0;
    end
  end

  // FRAME SLOTS
  assign frame_slot_free = (slot_state[0] == SLOT_FREE) || (slot_state[1] == SLOT_FREE);
  assign frame_slot      = slot_state[0] != SLOT_FREE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling_slot <= 1'b0;
      oldest       <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        slot_state[s]       <= SLOT_FREE;
        slot_table[s]       <= '0;
        slot_table_valid[s] <= 1'b0;
      end
    end else if (clear) begin
      for (int s = 0; s < 2; s++)
        slot_state[s] <= SLOT_FREE;
    end else begin
      if (frame_open) begin
        slot_state[frame_slot]       <= SLOT_FILLING;
        slot_table[frame_slot]       <= current_table;
        slot_table_valid[frame_slot] <= current_valid;
        filling_slot                 <= frame_slot;
        oldest                       <= (slot_state[~frame_slot] != SLOT_FREE) ? ~frame_slot : frame_slot;
      end
      if (frame_commit)
        slot_state[filling_slot] <= SLOT_READY;
      if (frame_abort) begin
        slot_state[filling_slot] <= SLOT_FREE;
        oldest                   <= ~filling_slot;
      end
      if (take)
        slot_state[view_slot] <= SLOT_TAKEN;
      if (release_slot) begin
        slot_state[release_index] <= SLOT_FREE;
        oldest                    <= ~release_index;
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_record
    logic record_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (frame_open && frame_slot == 1'(s)),
      .test_enable (test_mode),
      .gated_clk   (record_clock)
    );

    frame_record_t value;

    always_ff @(posedge record_clock)
      value <= frame_record;

    assign slot_record[s] = value;

    // Unlike the record, the offset has a reset, so that it holds the reset
    // offset's zeros from reset on.
    logic [1:0] offset;

    always_ff @(posedge record_clock or negedge rst_n) begin
      if (!rst_n)
        offset <= '0;
      else
        offset <= frame_offset_code;
    end

    assign slot_offset[s] = offset;
  end

  assign ready      = (slot_state[0] == SLOT_READY) || (slot_state[1] == SLOT_READY);
  assign ready_slot = (slot_state[oldest] == SLOT_READY) ? oldest : ~oldest;

  assign view_record        = slot_record[view_slot];
  assign view_offset_code   = slot_offset[view_slot];
  assign view_table         = slot_table[view_slot];
  assign view_table_valid   = slot_table_valid[view_slot];
  assign view_table_entries = table_length[slot_table[view_slot]];

  // MACRO PORTS
  // The parser writes at once. The dispatcher, which can wait, reads only
  // when the parser leaves its macro free.
  assign read_grant = read && !(write && write_macro == read_macro);

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      macro_we[m]      = write && write_macro == 1'(m);
      macro_req[m]     = macro_we[m] || (read_grant && read_macro == 1'(m));
      macro_address[m] = macro_we[m] ? write_address : read_address;
    end
  end

  assign macro_data = write_data;

  assign staged = 2'(slot_state[0] != SLOT_FREE) + 2'(slot_state[1] != SLOT_FREE);
  assign idle   = (staged == 2'd0) && !incoming_active;

endmodule
