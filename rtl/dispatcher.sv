// Gives staged frames to idle cores: a table job when needed, then the frame job.
module dispatcher
  import seashore_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                clear,
  input  logic                hold,

  // staging
  input  logic                ready,
  input  logic                ready_slot,
  output logic                view_slot,
  input  frame_record_t       view_record,
  input  logic [1:0]          view_offset_code,
  input  logic                view_table_valid,
  input  logic [1:0]          view_table,
  input  logic [6:0]          view_table_entries,
  output logic                take,
  output logic                release_slot,
  output logic                release_index,
  output logic                read,
  output logic                read_macro,
  output logic [8:0]          read_address,
  input  logic                read_grant,
  input  logic [31:0]         read_data [2],
  input  logic                table_reused,
  input  logic [1:0]          table_reused_slot,

  // controller
  input  logic [3:0]          core_free,
  input  logic [3:0]          core_table_lost,
  output logic                assign_valid,
  output logic [1:0]          assign_core,
  output logic                dispatched,
  output logic                event_valid,
  output logic [7:0]          event_tag,
  input  logic                event_ready,

  // load channel of the chosen core
  output logic                job_valid,
  output logic [1:0]          job_core,
  output logic [31:0]         job_data,
  output logic                job_last,
  input  logic                job_ready,

  output logic                idle
);

  typedef enum logic [1:0] {
    D_IDLE,
    D_TABLE,
    D_FRAME,
    D_DRAIN
  } state_t;

  state_t     state;
  logic       job_slot;
  logic [8:0] item;
  logic [3:0] holds_valid;
  logic [3:0][1:0] holds_table;

  // CORE CHOICE
  // A free core that already holds the frame's table is preferred, which
  // saves the table job.
  logic [3:0] holder;
  logic       have_holder;
  logic [1:0] holder_core;
  logic       have_free;
  logic [1:0] free_core;
  logic [1:0] chosen_core;
  logic       start;
  logic       refuse;

  always_comb begin
    have_holder = 1'b0;
    holder_core = 2'd0;
    have_free   = 1'b0;
    free_core   = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      holder[i] = core_free[i] && holds_valid[i] && holds_table[i] == view_table;
      if (holder[i]) begin
        have_holder = 1'b1;
        holder_core = 2'(i);
      end
      if (core_free[i]) begin
        have_free = 1'b1;
        free_core = 2'(i);
      end
    end
  end

  assign view_slot   = (state == D_IDLE) ? ready_slot : job_slot;
  assign chosen_core = have_holder ? holder_core : free_core;
  assign refuse      = (state == D_IDLE) && ready && !hold && !view_table_valid;
  assign start       = (state == D_IDLE) && ready && !hold && view_table_valid && have_free;

  assign take          = start;
  assign assign_valid  = start;
  assign assign_core   = chosen_core;

  // ITEM ISSUE
  // Items pass a three-stage line that matches the macro read latency, then
  // a four-word queue. A read is issued only when the queue has room for it.
  logic        issue;
  logic        issue_memory;
  logic        issue_last;
  logic [31:0] issue_word;
  logic        issue_pending;
  logic [2:0]  queue_count;
  logic [2:0]  in_flight;
  logic [2:0]  stage_valid;
  logic [2:0]  stage_memory;
  logic [2:0]  stage_macro;
  logic [2:0]  stage_last;
  logic [31:0] stage_word [3];
  logic [32:0] queue [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic        push;
  logic        pop;
  logic [31:0] arrived_word;

  always_comb begin
    issue_pending = 1'b0;
    issue_memory  = 1'b0;
    issue_last    = 1'b0;
    issue_word    = '0;
    read_macro    = job_slot;
    read_address  = item - 9'd5;
    case (state)
      D_TABLE: begin
        issue_pending = 1'b1;
        issue_memory  = item != 9'd0;
        issue_last    = item == {2'd0, view_table_entries};
        issue_word    = {JOB_TABLE, 12'd0, 9'd0, view_table_entries};
        read_macro    = view_table[1];
        read_address  = {2'b11, view_table[0], 6'(item - 9'd1)};
      end
      D_FRAME: begin
        issue_pending = 1'b1;
        issue_memory  = item >= 9'd5;
        issue_last    = item == 9'(STAGE_WORDS + 4);
        issue_word    = job_word(JOB_FRAME, view_record, view_offset_code, 14'd0, 14'd0, item[2:0]);
      end
      default: ;
    endcase
  end

  // A word leaving the queue makes room in the same cycle, so the loop from
  // a pop to the next word's arrival is four cycles and the queue never runs
  // dry while the core keeps taking words.
  logic [2:0] room_taken;

  assign in_flight  = 3'(stage_valid[0]) + 3'(stage_valid[1]) + 3'(stage_valid[2]) + queue_count;
  assign room_taken = in_flight - 3'(pop);
  assign read       = issue_pending && issue_memory && !hold && room_taken < 3'd4;
  assign issue      = issue_pending && !hold && room_taken < 3'd4 && (!issue_memory || read_grant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid  <= '0;
      stage_memory <= '0;
      stage_macro  <= '0;
      stage_last   <= '0;
    end else begin
      stage_valid  <= {stage_valid[1:0], issue};
      stage_memory <= {stage_memory[1:0], issue_memory};
      stage_macro  <= {stage_macro[1:0], read_macro};
      stage_last   <= {stage_last[1:0], issue_last};
    end
  end

  always_ff @(posedge clk) begin
    stage_word[0] <= issue_word;
    stage_word[1] <= stage_word[0];
    stage_word[2] <= stage_word[1];
  end

  // OUTPUT QUEUE

  assign arrived_word = stage_memory[2] ? read_data[stage_macro[2]] : stage_word[2];
  assign push         = stage_valid[2];
  assign job_valid    = queue_count != 3'd0;
  assign {job_last, job_data} = queue[queue_head];
  assign pop          = job_valid && job_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (push)
        queue_tail <= queue_tail + 2'd1;
      if (pop)
        queue_head <= queue_head + 2'd1;
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_queue
    logic entry_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && queue_tail == 2'(k)),
      .test_enable (test_mode),
      .gated_clk   (entry_clock)
    );

    logic [32:0] entry;

    always_ff @(posedge entry_clock)
      entry <= {stage_last[2], arrived_word};

    assign queue[k] = entry;
  end

  // JOB SEQUENCE
  assign dispatched    = (state == D_DRAIN) && pop && job_last;
  assign release_slot  = dispatched || (refuse && event_ready);
  assign release_index = (state == D_IDLE) ? ready_slot : job_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= D_IDLE;
      job_slot <= 1'b0;
      job_core <= '0;
      item     <= '0;
    end else if (clear) begin
      state <= D_IDLE;
    end else begin
      case (state)
        D_IDLE: begin
          item <= '0;
          if (start) begin
            job_slot <= ready_slot;
            job_core <= chosen_core;
            state    <= have_holder ? D_FRAME : D_TABLE;
          end
        end
        D_TABLE: begin
          if (issue) begin
            item <= item + 9'd1;
            if (issue_last) begin
              item  <= '0;
              state <= D_FRAME;
            end
          end
        end
        D_FRAME: begin
          if (issue) begin
            item <= item + 9'd1;
            if (issue_last)
              state <= D_DRAIN;
          end
        end
        default: begin
          if (dispatched)
            state <= D_IDLE;
        end
      endcase
    end
  end

  // TABLE HOLDERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holds_valid <= '0;
      for (int i = 0; i < 4; i++)
        holds_table[i] <= '0;
    end else if (clear) begin
      holds_valid <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (core_table_lost[i])
          holds_valid[i] <= 1'b0;
        if (table_reused && holds_table[i] == table_reused_slot)
          holds_valid[i] <= 1'b0;
      end
      if (state == D_TABLE && issue && issue_last) begin
        holds_valid[job_core] <= 1'b1;
        holds_table[job_core] <= view_table;
      end
    end
  end

  // NO TABLE
  // A frame that came while no table was in force never reaches a core.
  assign event_valid = refuse;
  assign event_tag   = view_record.tag;

  assign idle = (state == D_IDLE) && (in_flight == 3'd0);

endmodule
