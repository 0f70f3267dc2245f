// =============================================================================
// ddsfw_realign.sv  Byte realignment of a payload window
// =============================================================================

module ddsfw_realign (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_arm,
  input  logic        in_start,
  input  logic [2:0]  in_start_offset,
  input  logic        in_end,
  input  logic        in_abort,
  input  logic [3:0]  in_end_count,
  input  logic        in_empty,
  input  logic [2:0]  in_attr,
  input  logic        in_mark,

  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [7:0]  out_keep,
  output logic        out_first,
  output logic        out_last,
  output logic        out_error,
  output logic [2:0]  out_attr,
  output logic        out_mark
);

  // ---------------------------------------------------------------------------
  // Input stage
  // ---------------------------------------------------------------------------

  logic        r1_valid;
  logic [63:0] r1_data;
  logic        r1_arm;
  logic        r1_start;
  logic [2:0]  r1_start_offset;
  logic        r1_end;
  logic        r1_abort;
  logic [3:0]  r1_end_count;
  logic        r1_empty;
  logic [2:0]  r1_attr;
  logic        r1_mark;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r1_arm   <= 1'b0;
      r1_start <= 1'b0;
      r1_end   <= 1'b0;
      r1_abort <= 1'b0;
      r1_empty <= 1'b0;
      r1_mark  <= 1'b0;
    end else begin
      r1_valid <= in_valid;
      r1_arm   <= in_arm;
      r1_start <= in_start;
      r1_end   <= in_end;
      r1_abort <= in_abort;
      r1_empty <= in_empty;
      r1_mark  <= in_mark;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      r1_data <= in_data;
    end
    r1_start_offset <= in_start_offset;
    r1_end_count    <= in_end_count;
    r1_attr         <= in_attr;
  end

  // ---------------------------------------------------------------------------
  // Window state
  // ---------------------------------------------------------------------------

  logic        armed;
  logic        open;
  logic        first_pending;
  logic [2:0]  offset;
  logic [2:0]  attr;
  logic [63:0] previous;
  logic        flush;
  logic [3:0]  flush_count;
  logic        flush_first;
  logic        flush_error;

  logic [127:0] window;
  logic [63:0]  shifted;
  logic [3:0]   closing_count;
  logic [3:0]   offset_wide;
  logic         closing;

  assign window      = {r1_data, previous};
  assign shifted     = 64'(window >> {offset, 3'b000});
  assign offset_wide = {1'b0, offset};
  assign closing     = r1_valid & open & (r1_end | r1_abort);
  assign closing_count = r1_end_count;

  function automatic logic [7:0] keep_mask(input logic [3:0] count);
    logic [7:0] mask;
    for (int i = 0; i < 8; i++) begin
      mask[i] = (4'(i) < count);
    end
    return mask;
  endfunction

  logic        emit;
  logic [7:0]  emit_keep;
  logic        emit_first;
  logic        emit_last;
  logic        emit_error;
  logic        emit_empty;

  logic        armed_next;
  logic        open_next;
  logic        first_next;
  logic        flush_next;
  logic [3:0]  flush_count_next;
  logic        flush_first_next;
  logic        flush_error_next;
  logic        load_previous;
  logic        load_start;

  always_comb begin
    emit             = 1'b0;
    emit_keep        = 8'h00;
    emit_first       = 1'b0;
    emit_last        = 1'b0;
    emit_error       = 1'b0;
    emit_empty       = 1'b0;
    armed_next       = armed;
    open_next        = open;
    first_next       = first_pending;
    flush_next       = 1'b0;
    flush_count_next = flush_count;
    flush_first_next = flush_first;
    flush_error_next = flush_error;
    load_previous    = 1'b0;
    load_start       = 1'b0;

    if (flush) begin
      // Tail of a window held back one cycle
      emit       = 1'b1;
      emit_keep  = keep_mask(flush_count);
      emit_first = flush_first;
      emit_last  = 1'b1;
      emit_error = flush_error;
    end else if (r1_valid & r1_empty) begin
      emit       = 1'b1;
      emit_empty = 1'b1;
      emit_first = 1'b1;
      emit_last  = 1'b1;
      armed_next = 1'b0;
    end else if (r1_valid & r1_start) begin
      load_previous = 1'b1;
      load_start    = 1'b1;
      armed_next    = 1'b0;
      if (r1_end | r1_abort) begin
        flush_next       = 1'b1;
        flush_first_next = 1'b1;
        flush_error_next = r1_abort;
        if (r1_end_count > {1'b0, r1_start_offset}) begin
          flush_count_next = r1_end_count - {1'b0, r1_start_offset};
        end else begin
          flush_count_next = 4'd0;
        end
      end else begin
        open_next  = 1'b1;
        first_next = 1'b1;
      end
    end else if (closing) begin
      emit          = 1'b1;
      emit_first    = first_pending;
      load_previous = 1'b1;
      open_next     = 1'b0;
      if (closing_count >= offset_wide) begin
        emit_keep  = 8'hFF;
        emit_last  = (closing_count == offset_wide);
        emit_error = r1_abort & (closing_count == offset_wide);
        if (closing_count != offset_wide) begin
          flush_next       = 1'b1;
          flush_count_next = closing_count - offset_wide;
          flush_first_next = 1'b0;
          flush_error_next = r1_abort;
        end
      end else begin
        emit_keep  = keep_mask(4'd8 - offset_wide + closing_count);
        emit_last  = 1'b1;
        emit_error = r1_abort;
      end
    end else if (r1_valid & open) begin
      emit          = 1'b1;
      emit_keep     = 8'hFF;
      emit_first    = first_pending;
      first_next    = 1'b0;
      load_previous = 1'b1;
    end else if (r1_valid & (armed | r1_arm) & r1_abort) begin
      // Window requested but its start never arrived
      emit       = 1'b1;
      emit_empty = 1'b1;
      emit_first = 1'b1;
      emit_last  = 1'b1;
      emit_error = 1'b1;
      armed_next = 1'b0;
    end

    if (r1_valid & r1_arm & ~r1_abort) begin
      armed_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed         <= 1'b0;
      open          <= 1'b0;
      first_pending <= 1'b0;
      flush         <= 1'b0;
      flush_count   <= 4'd0;
      flush_first   <= 1'b0;
      flush_error   <= 1'b0;
    end else begin
      armed         <= armed_next;
      open          <= open_next;
      first_pending <= first_next;
      flush         <= flush_next;
      flush_count   <= flush_count_next;
      flush_first   <= flush_first_next;
      flush_error   <= flush_error_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load_previous) begin
      previous <= r1_data;
    end
    if (load_start) begin
      offset <= r1_start_offset;
      attr   <= r1_attr;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  logic mark_delay;
  logic mark_delay2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_first   <= 1'b0;
      out_last    <= 1'b0;
      out_error   <= 1'b0;
      out_keep    <= 8'h00;
      mark_delay  <= 1'b0;
      mark_delay2 <= 1'b0;
      out_mark    <= 1'b0;
    end else begin
      out_valid   <= emit;
      mark_delay  <= r1_mark;
      mark_delay2 <= mark_delay;
      out_mark    <= mark_delay2;
      if (emit) begin
        out_first <= emit_first;
        out_last  <= emit_last;
        out_error <= emit_error;
        out_keep  <= emit_keep;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      out_data <= emit_empty ? 64'd0 : shifted;
    end
    if (emit) begin
      out_attr <= emit_empty ? r1_attr : attr;
    end
  end

endmodule
