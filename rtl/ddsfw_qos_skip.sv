// =============================================================================
// ddsfw_qos_skip.sv  Inline QoS removal ahead of the payload
// =============================================================================

module ddsfw_qos_skip (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic [7:0]  in_keep,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_error,
  input  logic        in_skip,
  input  logic        in_little,
  input  logic        in_target,
  input  logic        in_mark,

  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [7:0]  out_keep,
  output logic        out_first,
  output logic        out_last,
  output logic        out_error,
  output logic        out_target,
  output logic        out_mark,
  output logic        out_malformed
);

  import ddsfw_pkg::*;

  typedef enum logic [1:0] {
    MODE_PASS,
    MODE_SKIP,
    MODE_SHIFT
  } mode_t;

  mode_t       mode;
  logic        first_pending;
  logic [13:0] word_index;
  logic [14:0] next_parameter;
  logic        little;
  logic        target;
  logic [31:0] held_high;
  logic [3:0]  held_keep;
  logic        tail;
  logic        tail_error;

  // ---------------------------------------------------------------------------
  // Parameter headers in both halves
  // ---------------------------------------------------------------------------

  logic        skip_now;
  logic        little_now;
  logic [14:0] low_index;
  logic [14:0] high_index;
  logic [15:0] low_pid;
  logic [15:0] low_length;
  logic [15:0] high_pid;
  logic [15:0] high_length;
  logic        low_header;
  logic        high_header;
  logic        low_sentinel;
  logic        high_sentinel;
  logic [14:0] low_next;
  logic [14:0] high_next;

  assign skip_now   = in_first ? in_skip : (mode == MODE_SKIP);
  assign little_now = in_first ? in_little : little;
  assign low_index  = in_first ? 15'd0 : {word_index, 1'b0};
  assign high_index = in_first ? 15'd1 : {word_index, 1'b1};

  always_comb begin
    if (little_now) begin
      low_pid     = {in_data[15:8], in_data[7:0]};
      low_length  = {in_data[31:24], in_data[23:16]};
      high_pid    = {in_data[47:40], in_data[39:32]};
      high_length = {in_data[63:56], in_data[55:48]};
    end else begin
      low_pid     = {in_data[7:0], in_data[15:8]};
      low_length  = {in_data[23:16], in_data[31:24]};
      high_pid    = {in_data[39:32], in_data[47:40]};
      high_length = {in_data[55:48], in_data[63:56]};
    end
  end

  logic [14:0] expected;
  assign expected = in_first ? 15'd0 : next_parameter;

  assign low_header    = (expected == low_index) & in_keep[3];
  assign low_sentinel  = low_header & (low_pid == PID_SENTINEL);
  assign low_next      = low_index + 15'd1 + {1'b0, low_length[15:2]} + {14'd0, |low_length[1:0]};
  assign high_header   = ~low_sentinel & in_keep[7] &
                         ((expected == high_index) | (low_header & (low_length == 16'd0)));
  assign high_sentinel = high_header & (high_pid == PID_SENTINEL);
  assign high_next     = high_index + 15'd1 + {1'b0, high_length[15:2]} + {14'd0, |high_length[1:0]};

  // ---------------------------------------------------------------------------
  // Output selection
  // ---------------------------------------------------------------------------

  logic        emit;
  logic [63:0] emit_data;
  logic [7:0]  emit_keep;
  logic        emit_first;
  logic        emit_last;
  logic        emit_error;
  logic        emit_malformed;
  mode_t       mode_next;
  logic        first_next;
  logic [14:0] next_parameter_next;
  logic        tail_next;
  logic        tail_error_next;
  logic        hold_high;

  always_comb begin
    emit                = 1'b0;
    emit_data           = in_data;
    emit_keep           = in_keep;
    emit_first          = 1'b0;
    emit_last           = in_last;
    emit_error          = in_error;
    emit_malformed      = 1'b0;
    mode_next           = mode;
    first_next          = first_pending;
    next_parameter_next = next_parameter;
    tail_next           = 1'b0;
    tail_error_next     = tail_error;
    hold_high           = 1'b0;

    if (tail) begin
      emit       = 1'b1;
      emit_data  = {32'd0, held_high};
      emit_keep  = {4'h0, held_keep};
      emit_first = first_pending;
      emit_last  = 1'b1;
      emit_error = tail_error;
      first_next = 1'b0;
    end else if (in_valid & skip_now) begin
      if (low_sentinel) begin
        hold_high  = 1'b1;
        first_next = 1'b1;
        if (in_last) begin
          tail_next       = 1'b1;
          tail_error_next = in_error;
          mode_next       = MODE_PASS;
        end else begin
          mode_next = MODE_SHIFT;
        end
      end else if (high_sentinel) begin
        first_next = 1'b1;
        mode_next  = MODE_PASS;
        if (in_last) begin
          emit       = 1'b1;
          emit_data  = 64'd0;
          emit_keep  = 8'h00;
          emit_first = 1'b1;
          first_next = 1'b0;
        end
      end else begin
        mode_next = MODE_SKIP;
        if (high_header) begin
          next_parameter_next = high_next;
        end else if (low_header) begin
          next_parameter_next = low_next;
        end else begin
          next_parameter_next = expected;
        end
        if (in_last) begin
          // Parameter list ran to the end of the submessage
          emit           = 1'b1;
          emit_data      = 64'd0;
          emit_keep      = 8'h00;
          emit_first     = 1'b1;
          emit_error     = 1'b1;
          emit_malformed = ~in_error;
          mode_next      = MODE_PASS;
        end
      end
    end else if (in_valid & (mode == MODE_SHIFT) & ~in_first) begin
      emit       = 1'b1;
      emit_data  = {in_data[31:0], held_high};
      emit_keep  = {in_keep[3:0], held_keep};
      emit_first = first_pending;
      first_next = 1'b0;
      hold_high  = 1'b1;
      if (in_last) begin
        mode_next = MODE_PASS;
        if (in_keep[4]) begin
          emit_last       = 1'b0;
          emit_error      = 1'b0;
          tail_next       = 1'b1;
          tail_error_next = in_error;
        end
      end
    end else if (in_valid) begin
      emit       = 1'b1;
      emit_first = in_first | first_pending;
      first_next = 1'b0;
      mode_next  = MODE_PASS;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode           <= MODE_PASS;
      first_pending  <= 1'b0;
      word_index     <= 14'd0;
      next_parameter <= 15'd0;
      tail           <= 1'b0;
      tail_error     <= 1'b0;
      little         <= 1'b0;
      target         <= 1'b0;
    end else begin
      mode           <= mode_next;
      first_pending  <= first_next;
      next_parameter <= next_parameter_next;
      tail           <= tail_next;
      tail_error     <= tail_error_next;
      if (in_valid) begin
        word_index <= in_first ? 14'd1 : word_index + 14'd1;
      end
      if (in_valid & in_first) begin
        little <= in_little;
        target <= in_target;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hold_high) begin
      held_high <= in_data[63:32];
      held_keep <= in_keep[7:4];
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  logic mark_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      out_first     <= 1'b0;
      out_last      <= 1'b0;
      out_error     <= 1'b0;
      out_keep      <= 8'h00;
      out_target    <= 1'b0;
      out_malformed <= 1'b0;
      mark_delay    <= 1'b0;
      out_mark      <= 1'b0;
    end else begin
      out_valid     <= emit;
      out_malformed <= emit_malformed;
      mark_delay    <= in_mark;
      out_mark      <= mark_delay;
      if (emit) begin
        out_first  <= emit_first;
        out_last   <= emit_last;
        out_error  <= emit_error;
        out_keep   <= emit_keep;
        out_target <= (in_valid & in_first) ? in_target : target;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      out_data <= emit_data;
    end
  end

endmodule
