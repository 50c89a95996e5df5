// Block traffic through the corner turn for frame load, restart and unload.
module ldpc_corner_turn_control (
  input  logic        clk,
  input  logic        rst_n,

  // commands
  input  logic        start_frame,     // frame and syndrome from the load channel
  input  logic        start_reinit,    // received bits from u_ctrl
  input  logic        start_unload,    // hard decisions to the result channel
  input  logic        lanes_ready,
  output logic        finished,        // one cycle

  // load words
  input  logic        head_valid,
  input  logic [31:0] head_data,
  output logic        head_pop,

  // corner turn
  output logic [1:0]  shift,
  output logic [1:0]  by_rows,
  output logic [31:0] word_in,
  input  logic [31:0] word_out [2],
  output logic [31:0] pair_in,
  input  logic [31:0] pair_out [2],

  // index lanes
  output logic        lane_step,
  output logic        lane_wrap,
  output logic        lane_wrap_next,
  output logic [15:0] lane_bits,

  // memory requests
  output logic        post_req,
  output logic        post_we,
  output logic [9:0]  post_addr,
  input  logic [15:0] post_signs,
  output logic        ctrl_req,
  output logic        ctrl_we,
  output logic [8:0]  ctrl_addr,
  output logic [31:0] ctrl_wdata,
  input  logic [31:0] ctrl_rdata,

  // result words
  output logic        result_valid,
  output logic [31:0] result_data,
  output logic        result_last,
  input  logic        result_pop
);

  localparam logic [4:0] FRAME_BLOCKS = 5'd24;
  localparam logic [8:0] RECEIVED_BASE = 9'd136;
  localparam logic [7:0] SYNDROME_BASE = 8'd64;

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_FRAME,
    MODE_REINIT,
    MODE_UNLOAD
  } mode_t;

  mode_t       mode;
  logic [4:0]  block_count;        // 30 for a frame with its syndrome, else 24
  logic [1:0]  full;
  logic [1:0]  full_set;
  logic [1:0]  full_clear;

  logic [4:0]  fill_block;
  logic [4:0]  fill_index;
  logic        fill_half;
  logic [4:0]  issue_block;
  logic [4:0]  issue_index;
  logic        issue_half;
  logic [4:0]  emit_block;
  logic [4:0]  emit_index;
  logic        emit_half;

  logic [9:0]  post_count;
  logic [8:0]  received_count;
  logic [7:0]  syndrome_count;
  logic [2:0]  landing;
  logic [15:0] even_column;

  // FILL SIDE
  // Frame words come from the load channel and are also written raw into
  // u_ctrl; restart words come back from u_ctrl reads; unload columns come
  // back from posterior reads.
  logic frame_fill;
  logic issue;
  logic land;
  logic fill_step;
  logic fill_end;

  assign frame_fill = (mode == MODE_FRAME) && (fill_block != block_count) && !full[fill_half] && head_valid;
  assign issue      = ((mode == MODE_REINIT) || (mode == MODE_UNLOAD)) && (issue_block != FRAME_BLOCKS) && !full[issue_half];
  assign land       = landing[2];
  assign fill_step  = frame_fill || land;
  assign fill_end   = (mode == MODE_UNLOAD) ? (fill_index == 5'd23) : (fill_index == 5'd11);

  assign head_pop   = frame_fill;

  assign word_in    = (mode == MODE_FRAME) ? head_data : ctrl_rdata;
  assign pair_in    = {post_signs, even_column};

  // EMIT SIDE
  logic emit_posterior;
  logic emit_syndrome;
  logic emit_result;
  logic emit_step;
  logic emit_end;

  assign emit_posterior = ((mode == MODE_FRAME) || (mode == MODE_REINIT)) && full[emit_half]
                          && (emit_block < FRAME_BLOCKS) && lanes_ready;
  assign emit_syndrome  = (mode == MODE_FRAME) && full[emit_half] && (emit_block >= FRAME_BLOCKS)
                          && (emit_block != block_count);
  assign emit_result    = (mode == MODE_UNLOAD) && full[emit_half];
  assign emit_step      = emit_posterior || emit_syndrome || (emit_result && result_pop);
  assign emit_end       = emit_posterior ? (emit_index == 5'd23) : (emit_index == 5'd11);

  assign lane_step      = emit_posterior;
  assign lane_wrap      = emit_index == 5'd23;
  assign lane_wrap_next = emit_posterior ? (emit_index == 5'd22) : (emit_index == 5'd23);
  assign lane_bits      = emit_index[0] ? pair_out[emit_half][31:16] : pair_out[emit_half][15:0];

  assign result_valid = emit_result;
  assign result_data  = word_out[emit_half];
  assign result_last  = (emit_block == FRAME_BLOCKS - 5'd1) && (emit_index == 5'd11);

  // CORNER TURN CONTROL
  // A full half is emitted and an open one filled. Loads fill by words and
  // emit by rows, the unload the other way round, so the kind of shift of a
  // half follows from registers alone and stays off the 384-way select.
  always_comb begin
    shift = 2'b00;
    if (fill_step && mode != MODE_UNLOAD)
      shift[fill_half] = 1'b1;
    if (land && mode == MODE_UNLOAD && fill_index[0])
      shift[fill_half] = 1'b1;
    if ((emit_posterior && emit_index[0]) || emit_syndrome || (emit_result && result_pop))
      shift[emit_half] = 1'b1;
  end

  assign by_rows = full ^ {2{mode == MODE_UNLOAD}};

  // MEMORY REQUESTS
  assign post_req  = emit_posterior || (issue && mode == MODE_UNLOAD);
  assign post_we   = emit_posterior;
  assign post_addr = post_count;

  always_comb begin
    ctrl_req   = 1'b0;
    ctrl_we    = 1'b0;
    ctrl_addr  = received_count;
    ctrl_wdata = head_data;
    if (frame_fill && fill_block < FRAME_BLOCKS) begin
      ctrl_req = 1'b1;
      ctrl_we  = 1'b1;
    end
    if (issue && mode == MODE_REINIT)
      ctrl_req = 1'b1;
    if (emit_syndrome) begin
      ctrl_req   = 1'b1;
      ctrl_we    = 1'b1;
      ctrl_addr  = {1'b0, syndrome_count};
      ctrl_wdata = pair_out[emit_half];
    end
  end

  // COUNTERS
  always_comb begin
    full_set   = 2'b00;
    full_clear = 2'b00;
    if (fill_step && fill_end)
      full_set[fill_half] = 1'b1;
    if (emit_step && emit_end)
      full_clear[emit_half] = 1'b1;
  end

  logic starting;

  assign starting = start_frame || start_reinit || start_unload;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode           <= MODE_IDLE;
      block_count    <= FRAME_BLOCKS;
      full           <= 2'b00;
      fill_block     <= 5'd0;
      fill_index     <= 5'd0;
      fill_half      <= 1'b0;
      issue_block    <= 5'd0;
      issue_index    <= 5'd0;
      issue_half     <= 1'b0;
      emit_block     <= 5'd0;
      emit_index     <= 5'd0;
      emit_half      <= 1'b0;
      post_count     <= 10'd0;
      received_count <= RECEIVED_BASE;
      syndrome_count <= SYNDROME_BASE;
      landing        <= 3'd0;
      finished       <= 1'b0;
    end else if (starting) begin
      mode           <= start_frame ? MODE_FRAME : start_reinit ? MODE_REINIT : MODE_UNLOAD;
      block_count    <= start_frame ? 5'd30 : FRAME_BLOCKS;
      full           <= 2'b00;
      fill_block     <= 5'd0;
      fill_index     <= 5'd0;
      fill_half      <= 1'b0;
      issue_block    <= 5'd0;
      issue_index    <= 5'd0;
      issue_half     <= 1'b0;
      emit_block     <= 5'd0;
      emit_index     <= 5'd0;
      emit_half      <= 1'b0;
      post_count     <= 10'd0;
      received_count <= RECEIVED_BASE;
      syndrome_count <= SYNDROME_BASE;
      landing        <= 3'd0;
      finished       <= 1'b0;
    end else begin
      full     <= (full | full_set) & ~full_clear;
      landing  <= {landing[1:0], issue};
      finished <= 1'b0;

      if (fill_step) begin
        if (fill_end) begin
          fill_index <= 5'd0;
          fill_block <= fill_block + 5'd1;
          fill_half  <= ~fill_half;
        end else begin
          fill_index <= fill_index + 5'd1;
        end
      end

      if (issue) begin
        if (issue_index == ((mode == MODE_UNLOAD) ? 5'd23 : 5'd11)) begin
          issue_index <= 5'd0;
          issue_block <= issue_block + 5'd1;
          issue_half  <= ~issue_half;
        end else begin
          issue_index <= issue_index + 5'd1;
        end
      end

      if (emit_step) begin
        if (emit_end) begin
          emit_index <= 5'd0;
          emit_block <= emit_block + 5'd1;
          emit_half  <= ~emit_half;
          if (emit_block == block_count - 5'd1) begin
            mode     <= MODE_IDLE;
            finished <= 1'b1;
          end
        end else begin
          emit_index <= emit_index + 5'd1;
        end
      end

      if (post_req)
        post_count <= post_count + 10'd1;
      if ((frame_fill && fill_block < FRAME_BLOCKS) || (issue && mode == MODE_REINIT))
        received_count <= received_count + 9'd1;
      if (emit_syndrome)
        syndrome_count <= syndrome_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (land && mode == MODE_UNLOAD && !fill_index[0])
      even_column <= post_signs;
  end

endmodule
