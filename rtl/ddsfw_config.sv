// =============================================================================
// ddsfw_config.sv  Configuration commands, static permits and replies
// =============================================================================

module ddsfw_config
  import ddsfw_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              rst_port_n,
  input  logic                              scan_en,

  input  logic                              cf_valid,
  input  logic [63:0]                       cf_data,
  input  logic [7:0]                        cf_keep,
  input  logic                              cf_first,
  input  logic                              cf_last,
  output logic                              cf_busy,

  output logic [STATIC_PERMITS-1:0]         static_valid,
  output logic [STATIC_PERMITS-1:0][95:0]   static_prefix,
  output logic [STATIC_PERMITS-1:0][31:0]   static_eid,
  output logic [STATIC_PERMITS-1:0][31:0]   static_ip,
  output logic [STATIC_PERMITS-1:0][15:0]   static_port,

  output logic [4:0]                        rd_index,
  input  logic [31:0]                       rd_value,

  output logic [31:0]                       m_axis_reply_tdata,
  output logic                              m_axis_reply_tlast,
  output logic                              m_axis_reply_tvalid,
  input  logic                              m_axis_reply_tready,

  output logic [31:0]                       cnt_event
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  // One reply per command plus the bad 17th
  localparam int ENTRIES       = CMD_PER_FRAME + 1;
  localparam int WRITE_WORDS   = CMD_WRITE_BYTES / 4;
  localparam int STAGING_WORDS = 5;

  // ---------------------------------------------------------------------------
  // Types
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic       done;
    logic [2:0] position;
    logic [4:0] entries;
    logic [2:0] permit_index;
  } parse_t;

  typedef struct packed {
    logic [7:0] opcode;
    logic [7:0] index;
    logic       bad;
  } entry_t;

  typedef struct packed {
    parse_t     state;
    logic       reply;
    entry_t     entry;
    logic       bad;
    logic       header_write;
    logic       capture;
    logic       execute;
  } step_t;

  // ---------------------------------------------------------------------------
  // Command word step
  // ---------------------------------------------------------------------------

  // Commands are whole 32-bit words, so a beat carries two command words and
  // both are stepped through the parse state in one cycle.
  function automatic step_t step_word(input parse_t state, input logic [15:0] head, input logic [3:0] keep);
    step_t      result;
    logic       present;
    logic       complete;
    logic [7:0] opcode;
    logic [7:0] index;

    present  = |keep;
    complete = &keep;
    opcode   = head[15:8];
    index    = keep[1] ? head[7:0] : 8'h00;

    result       = '0;
    result.state = state;

    if (!state.done && present) begin
      if (state.position == 3'd0) begin
        result.reply         = 1'b1;
        result.entry.opcode  = opcode;
        result.entry.index   = index;
        result.state.entries = state.entries + 5'd1;
        if (state.entries == 5'(CMD_PER_FRAME) || !complete) begin
          result.bad = 1'b1;
        end else if (opcode == CMD_READ_COUNTER) begin
          result.bad = (index >= 8'(COUNTERS));
        end else if (opcode == CMD_WRITE_PERMIT) begin
          result.bad = (index >= 8'(STATIC_PERMITS));
        end else begin
          result.bad = 1'b1;
        end
        if (!result.bad && opcode == CMD_WRITE_PERMIT) begin
          result.reply              = 1'b0;
          result.state.entries      = state.entries;
          result.state.position     = 3'd1;
          result.state.permit_index = index[2:0];
          result.header_write       = 1'b1;
        end
      end else if (!complete) begin
        result.reply         = 1'b1;
        result.entry.opcode  = CMD_WRITE_PERMIT;
        result.entry.index   = {5'd0, state.permit_index};
        result.bad           = 1'b1;
        result.state.entries = state.entries + 5'd1;
      end else if (state.position == 3'(WRITE_WORDS - 1)) begin
        result.reply          = 1'b1;
        result.entry.opcode   = CMD_WRITE_PERMIT;
        result.entry.index    = {5'd0, state.permit_index};
        result.state.entries  = state.entries + 5'd1;
        result.state.position = 3'd0;
        result.execute        = 1'b1;
      end else begin
        result.state.position = state.position + 3'd1;
        result.capture        = 1'b1;
      end
      result.entry.bad = result.bad;
      if (result.bad) begin
        result.state.done = 1'b1;
      end
    end

    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Frame input
  // ---------------------------------------------------------------------------

  logic        busy;
  logic        in_frame;
  logic        accept;
  parse_t      parse;
  parse_t      parse_start;
  logic [31:0] word_low;
  logic [31:0] word_high;
  step_t       step_low;
  step_t       step_high;
  logic        cut;
  entry_t      cut_entry;
  entry_t      entry_first;
  entry_t      entry_second;
  logic        reply_first;
  logic        reply_second;
  parse_t      parse_next;

  // Ignore a frame that starts while replies are pending. The parser refuses
  // and counts such a frame, so none should arrive.
  assign accept = cf_valid & (cf_first ? ~busy : in_frame);

  // Lane 0 is the first byte of each big-endian command word
  assign word_low  = {cf_data[7:0], cf_data[15:8], cf_data[23:16], cf_data[31:24]};
  assign word_high = {cf_data[39:32], cf_data[47:40], cf_data[55:48], cf_data[63:56]};

  always_comb begin
    parse_start = parse;
    if (cf_first) begin
      parse_start = '0;
    end
  end

  assign step_low  = step_word(parse_start, word_low[31:16], cf_keep[3:0]);
  assign step_high = step_word(step_low.state, word_high[31:16], cf_keep[7:4]);

  // A write permit still open at the end of the payload was cut
  assign cut = cf_last & ~step_high.state.done & (step_high.state.position != 3'd0);

  always_comb begin
    cut_entry        = '0;
    cut_entry.opcode = CMD_WRITE_PERMIT;
    cut_entry.index  = {5'd0, step_high.state.permit_index};
    cut_entry.bad    = 1'b1;

    parse_next = step_high.state;
    if (cut) begin
      parse_next.done    = 1'b1;
      parse_next.entries = step_high.state.entries + 5'd1;
    end
  end

  // At most two replies a cycle: the high word and a cut never both give one
  assign entry_first  = step_low.reply ? step_low.entry : (step_high.reply ? step_high.entry : cut_entry);
  assign entry_second = step_high.reply ? step_high.entry : cut_entry;
  assign reply_first  = step_low.reply | step_high.reply | cut;
  assign reply_second = step_low.reply & (step_high.reply | cut);

  // ---------------------------------------------------------------------------
  // Frame state
  // ---------------------------------------------------------------------------

  logic reply_done;
  logic bad_event;

  assign bad_event = accept & (step_low.bad | step_high.bad | cut);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy     <= 1'b0;
      in_frame <= 1'b0;
      parse    <= '0;
    end else begin
      if (accept) begin
        parse    <= parse_next;
        in_frame <= ~cf_last;
      end
      if (accept && cf_first) begin
        busy <= 1'b1;
      end else if (reply_done) begin
        busy <= 1'b0;
      end
    end
  end

  assign cf_busy = busy;

  // ---------------------------------------------------------------------------
  // Write permit staging
  // ---------------------------------------------------------------------------

  logic [STAGING_WORDS-1:0][31:0] staging;
  logic                           staged_valid;

  for (genvar i = 0; i < STAGING_WORDS; i++) begin : g_staging
    logic        low_hit;
    logic        high_hit;
    logic        gated_clk;
    logic [31:0] word;

    // Body words 1 to 5 of the command: prefix, entity ID, address
    assign low_hit  = accept & step_low.capture & (parse_start.position == 3'(i + 1));
    assign high_hit = accept & step_high.capture & (step_low.state.position == 3'(i + 1));

    ddsfw_clock_gate u_gate (
      .clk         (clk),
      .enable      (low_hit | high_hit),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= low_hit ? word_low : word_high;
    end

    assign staging[i] = word;
  end

  always_ff @(posedge clk) begin
    if (accept && step_low.header_write) begin
      staged_valid <= word_low[8];
    end else if (accept && step_high.header_write) begin
      staged_valid <= word_high[8];
    end
  end

  // ---------------------------------------------------------------------------
  // Static permits
  // ---------------------------------------------------------------------------

  logic        permit_write;
  logic [2:0]  permit_index;
  logic [31:0] permit_ip;
  logic [15:0] permit_port;

  assign permit_write = accept & (step_low.execute | step_high.execute);
  assign permit_index = parse_start.permit_index;

  // The address word sits in the same beat when the last word is the high one
  assign permit_ip   = step_high.execute ? word_low : staging[4];
  assign permit_port = step_high.execute ? word_high[31:16] : word_low[31:16];

  for (genvar i = 0; i < STATIC_PERMITS; i++) begin : g_permit
    logic        write;
    logic        gated_clk;
    logic        valid;
    logic [95:0] prefix;
    logic [31:0] eid;
    logic [31:0] ip;
    logic [15:0] port;

    assign write = permit_write & (permit_index == 3'(i));

    ddsfw_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= staged_valid;
      end
    end

    always_ff @(posedge gated_clk) begin
      prefix <= {staging[0], staging[1], staging[2]};
      eid    <= staging[3];
      ip     <= permit_ip;
      port   <= permit_port;
    end

    assign static_valid[i]  = valid;
    assign static_prefix[i] = prefix;
    assign static_eid[i]    = eid;
    assign static_ip[i]     = ip;
    assign static_port[i]   = port;
  end

  // ---------------------------------------------------------------------------
  // Reply entries
  // ---------------------------------------------------------------------------

  entry_t entry_mem [ENTRIES];
  logic   [4:0] entry_base;
  logic   [4:0] entry_count;

  assign entry_base = parse_start.entries;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (accept && reply_first && entry_base == 5'(i)) begin
        entry_mem[i] <= entry_first;
      end else if (accept && reply_second && entry_base + 5'd1 == 5'(i)) begin
        entry_mem[i] <= entry_second;
      end
    end
  end

  assign entry_count = parse.entries;

  // ---------------------------------------------------------------------------
  // Counter reads
  // ---------------------------------------------------------------------------

  // Reads run one a cycle behind the command words, because a beat can carry
  // two of them and the counters have one read port.
  logic   [4:0]  read_pointer;
  entry_t        read_entry;
  logic          read_pending;
  logic          read_now;
  logic   [31:0] read_value [CMD_PER_FRAME];

  // The seventeenth reply is always a bad command, so reads stop at sixteen
  assign read_entry   = entry_mem[{1'b0, read_pointer[3:0]}];
  assign read_pending = (read_pointer != entry_count);
  assign read_now     = read_pending & ~read_pointer[4] & ~read_entry.bad & (read_entry.opcode == CMD_READ_COUNTER);
  assign rd_index     = read_entry.index[4:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (accept && cf_first) begin
      read_pointer <= '0;
    end else if (read_pending) begin
      read_pointer <= read_pointer + 5'd1;
    end
  end

  for (genvar i = 0; i < CMD_PER_FRAME; i++) begin : g_value
    logic        gated_clk;
    logic [31:0] value;

    ddsfw_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_now & (read_pointer == 5'(i))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= rd_value;
    end

    assign read_value[i] = value;
  end

  // ---------------------------------------------------------------------------
  // Reply stream
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    REPLY_HEADER,
    REPLY_ENTRY,
    REPLY_VALUE,
    REPLY_FINISHED
  } reply_phase_t;

  reply_phase_t phase;
  reply_phase_t phase_next;
  logic   [4:0] reply_pointer;
  logic   [4:0] reply_pointer_next;
  entry_t       reply_entry;
  logic         reply_ready;
  logic         reply_load;
  logic         reply_valid;
  logic         reply_last;
  logic         last_entry;
  logic         entry_has_value;
  logic  [31:0] word_next;
  logic         word_last;

  assign reply_ready     = busy & ~in_frame & ~read_pending & (phase != REPLY_FINISHED);
  assign reply_load      = reply_ready & (~reply_valid | m_axis_reply_tready);
  assign reply_done      = reply_valid & m_axis_reply_tready & reply_last;
  assign reply_entry     = reply_pointer[4] ? entry_mem[CMD_PER_FRAME] : entry_mem[{1'b0, reply_pointer[3:0]}];
  assign last_entry      = (reply_pointer + 5'd1 == entry_count);
  assign entry_has_value = ~reply_entry.bad & (reply_entry.opcode == CMD_READ_COUNTER);

  always_comb begin
    word_next          = '0;
    word_last          = 1'b0;
    phase_next         = phase;
    reply_pointer_next = reply_pointer;
    case (phase)
      REPLY_HEADER: begin
        word_next  = {REPLY_MAGIC, 3'd0, entry_count, 8'h00};
        word_last  = (entry_count == 5'd0);
        phase_next = word_last ? REPLY_FINISHED : REPLY_ENTRY;
      end
      REPLY_ENTRY: begin
        word_next = {reply_entry.opcode, reply_entry.index, 7'd0, reply_entry.bad, 8'h00};
        word_last = last_entry & ~entry_has_value;
        if (entry_has_value) begin
          phase_next = REPLY_VALUE;
        end else if (last_entry) begin
          phase_next = REPLY_FINISHED;
        end else begin
          reply_pointer_next = reply_pointer + 5'd1;
        end
      end
      REPLY_VALUE: begin
        word_next = read_value[reply_pointer[3:0]];
        word_last = last_entry;
        if (last_entry) begin
          phase_next = REPLY_FINISHED;
        end else begin
          phase_next         = REPLY_ENTRY;
          reply_pointer_next = reply_pointer + 5'd1;
        end
      end
      default: begin
        phase_next = REPLY_FINISHED;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase               <= REPLY_HEADER;
      reply_pointer       <= '0;
      reply_valid         <= 1'b0;
      reply_last          <= 1'b0;
    end else begin
      if (accept && cf_first) begin
        phase         <= REPLY_HEADER;
        reply_pointer <= '0;
      end else if (reply_load) begin
        phase         <= phase_next;
        reply_pointer <= reply_pointer_next;
      end
      if (~reply_valid | m_axis_reply_tready) begin
        reply_valid <= reply_load;
      end
      if (reply_load) begin
        reply_last <= word_last;
      end
    end
  end

  // Port copies of the two, cleared at the assertion of the core reset so
  // that the port goes quiet at once, while the logic behind it is reset on
  // a clock edge
  always_ff @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      m_axis_reply_tvalid <= 1'b0;
      m_axis_reply_tlast  <= 1'b0;
    end else begin
      if (~reply_valid | m_axis_reply_tready) begin
        m_axis_reply_tvalid <= reply_load;
      end
      if (reply_load) begin
        m_axis_reply_tlast <= word_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reply_load) begin
      m_axis_reply_tdata <= word_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Counter events
  // ---------------------------------------------------------------------------

  logic [31:0] event_next;

  always_comb begin
    event_next                 = '0;
    event_next[CNT_CONFIG_OK]  = accept & cf_first;
    event_next[CNT_CONFIG_BAD] = bad_event;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_event <= '0;
    end else begin
      cnt_event <= event_next;
    end
  end

endmodule
