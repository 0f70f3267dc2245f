// =============================================================================
// ddsfw_announce_tb.sv  Runaway lists, cut frames and inline QoS lengths
// =============================================================================

`timescale 1ns/1ps

module ddsfw_announce_tb;

  import ddsfw_pkg::*;
  import ddsfw_frames::*;
  import ddsfw_unit_words::*;

  ddsfw_unit_harness harness ();

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  // First submessage without VLAN tags or IPv4 options, and DATA offsets
  localparam int SUBMESSAGES_AT = 14 + 20 + 8 + 20;
  localparam int WRITER_END     = 16;
  localparam int DATA_FIXED     = 24;

  localparam logic [31:0] BUILTIN_WRITER = EID_MESSAGE_W;
  localparam logic [15:0] RUNAWAY_LENGTH = 16'd64;

  // Counters read around each frame, and the order of every rise list below
  int watched[$] = '{CNT_REASON_BASE + 1, CNT_REASON_BASE + 2, CNT_REASON_BASE + 5,
                     CNT_REASON_BASE + 6, CNT_MALFORMED, CNT_TRUNCATED, CNT_PART_LEARNED,
                     CNT_PART_REFRESHED};
  int unwatched[$];

  stimulus                     sender;
  ddsfw_model_pkg::ddsfw_model model;

  // ---------------------------------------------------------------------------
  // Frames
  // ---------------------------------------------------------------------------

  // The sentinel becomes a topic name that runs past the end of the DATA
  function automatic octets_t run_past(octets_t payload, bit little);
    payload = payload[0:payload.size() - 5];
    frames::put16(payload, PID_TOPIC_NAME, little);
    frames::put16(payload, RUNAWAY_LENGTH, little);
    return payload;
  endfunction

  function automatic octets_t sedp_data(part_t p, bit runaway, bit inline_runaway);
    data_opts_t o;
    octets_t    payload;
    octets_t    sub;
    octets_t    header;
    int         sentinel_at;
    o = frames::default_data();
    o.inline_qos = inline_runaway;
    payload = frames::sedp_payload(stimulus::endpoint(p, stimulus::writer(24'h0A_0779), "Lamp", -1, -1, -1),
                                   p.little);
    if (runaway) payload = run_past(payload, p.little);
    sub = frames::sub_data(o, EID_PUB_READER, EID_SEDP_PUB, 64'd3, payload);

    // Inline sentinel turned into a vendor parameter of 512 octets
    if (inline_runaway) begin
      sentinel_at = DATA_FIXED + frames::inline_qos_list(o.little, 0).size() - 4;
      frames::put16(header, 16'h8002, o.little);
      frames::put16(header, 16'h0200, o.little);
      foreach (header[i]) sub[sentinel_at + i] = header[i];
    end
    return sub;
  endfunction

  function automatic octets_t spdp_data(part_t p, bit runaway);
    locator_t locators[$];
    octets_t  payload;
    locators.push_back(stimulus::locator(32'd1, p.ip, p.port));
    payload = frames::spdp_payload(p.prefix, p.little, locators, 1'b1, 32'd100, 32'd0);
    if (runaway) payload = run_past(payload, p.little);
    return frames::sub_data(frames::default_data(), EID_SPDP_READER, EID_SPDP_WRITER, 64'd1, payload);
  endfunction

  // Inline QoS parameters of the given lengths, each padded to four octets
  // from the start of the list. Unrounded, the last one is not padded, its
  // sentinel follows the value at once and four 0xFF octets come behind it,
  // so that a skip that rounds up reads a header that runs past the DATA.
  function automatic octets_t odd_inline_list(int lengths[$], bit little, bit unrounded);
    octets_t list;
    foreach (lengths[i]) begin
      frames::put16(list, 16'h8001 + 16'(i), little);
      frames::put16(list, 16'(lengths[i]), little);
      for (int k = 0; k < lengths[i]; k++) list.push_back(8'hA0 + 8'(k));
      if (!(unrounded && i == lengths.size() - 1)) frames::pad4(list);
    end
    frames::put_sentinel(list, little);
    if (unrounded) repeat (4) list.push_back(8'hFF);
    return list;
  endfunction

  // SPDP announcement of its own participant with an inline QoS list placed
  // gap octets behind the fixed fields
  function automatic octets_t spdp_inline_frame(part_t p, octets_t list, bit little, int gap);
    data_opts_t o;
    locator_t   locators[$];
    octets_t    body;
    octets_t    sub;
    o = frames::default_data();
    o.little = little;
    o.inline_gap = gap;
    locators.push_back(stimulus::locator(32'd1, p.ip, p.port));
    body = list;
    frames::put_octets(body, frames::spdp_payload(p.prefix, p.little, locators, 1'b1, 32'd100, 32'd0));
    sub = frames::sub_data(o, EID_SPDP_READER, EID_SPDP_WRITER, 64'd1, body);
    sub[1] = sub[1] | 8'h02;
    return frames::udp_frame(frames::default_net(p.ip, 16'd7410, 32'hEFFF_0001, 16'd7400),
                             frames::rtps_message(p.prefix, sub));
  endfunction

  function automatic octets_t first_octets(octets_t bytes, int count);
    return bytes[0:count - 1];
  endfunction

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  function automatic string numbers(int values[$]);
    string text;
    text = "";
    foreach (values[i]) text = {text, (i == 0) ? "" : " ", $sformatf("%0d", values[i])};
    return text;
  endfunction

  function automatic string model_text(ddsfw_model_pkg::exp_records_t records);
    string text;
    text = "";
    foreach (records[i]) begin
      text = {text, $sformatf("{%s %0d%s%s}", records[i].data[3] ? "pass" : "drop", records[i].data[2:0],
                              records[i].last ? " final" : "", records[i].optional ? " optional" : "")};
    end
    return text;
  endfunction

  // Sends a frame and checks its records and, unless rises is empty, the
  // rise of each watched counter. The model's outcome for the same frame is
  // checked against the same statement, where an optional record of the
  // model may be absent.
  task automatic run_frame(string name, octets_t bytes, verdict_t checks[$], verdict_t final_verdict,
                           int rises[$]);
    logic [31:0] opening[$];
    logic [31:0] closing[$];
    int          model_opening[$];
    int          model_rises[$];
    int          seen[$];
    bit          same;
    bit          agreed;
    verdict_t    stated[$];
    int          next;
    ddsfw_model_pkg::exp_records_t predicted;

    if (rises.size() > 0) harness.read_counters(watched, opening);
    foreach (watched[i]) model_opening.push_back(int'(model.cnt[watched[i]]));
    predicted = model.process_frame(bytes, harness.next_tag);
    foreach (watched[i]) model_rises.push_back(int'(model.cnt[watched[i]]) - model_opening[i]);

    harness.expect_frame({name, ", records"}, bytes, checks, final_verdict);

    if (rises.size() > 0) begin
      harness.read_counters(watched, closing);
      same = (rises.size() == watched.size());
      foreach (watched[i]) begin
        seen.push_back(int'(closing[i] - opening[i]));
        if ((closing[i] - opening[i]) !== 32'(rises[i])) same = 1'b0;
      end
      harness.check({name, ", counters"}, same,
                    $sformatf("counters %s rose by %s, expected %s", numbers(watched), numbers(seen),
                              numbers(rises)));
    end
    stated = checks;
    stated.push_back(final_verdict);
    agreed = 1'b1;
    next = 0;
    foreach (predicted[i]) begin
      if (next < stated.size() && predicted[i].data[3:0] == {stated[next].pass, stated[next].reason} &&
          predicted[i].last == (next == stated.size() - 1)) begin
        next++;
      end else if (!predicted[i].optional) begin
        agreed = 1'b0;
      end
    end
    agreed &= (next == stated.size());
    if (rises.size() > 0) begin
      foreach (watched[i]) agreed &= (model_rises[i] == rises[i]);
    end
    harness.check({name, ", model"}, agreed,
                  $sformatf("model %s, counters %s by %s", model_text(predicted), numbers(watched),
                            numbers(model_rises)));
  endtask

  // ---------------------------------------------------------------------------
  // Runaway announcement with DATA behind it
  // ---------------------------------------------------------------------------

  // Specified: a final drop with reason 7 and one count in counter 10, with
  // the number of check records left open. The walk goes on past the runaway
  // list and checks every later DATA, and an SPDP announcement behind it
  // still reaches the participant table.
  task automatic runaway_case(part_t participant, part_t newcomer, xorshift rng);
    bit          runaway;
    octets_t     subs;
    logic [31:0] user_writer;

    runaway = (harness.fault != "whole_lists");
    user_writer = stimulus::writer(rng.next()[23:0]);
    harness.note($sformatf("participants %h and %h, user writer %h, lists %s", participant.prefix,
                           newcomer.prefix, user_writer, runaway ? "run past their DATA" : "whole"));

    subs = sedp_data(participant, runaway, 1'b0);
    frames::put_octets(subs, sender.data_sub(BUILTIN_WRITER, 2));
    frames::put_octets(subs, sender.data_sub(user_writer, 3));
    run_frame("SEDP parameter past its DATA", sender.message(participant, subs),
              '{verdict(1'b1, REASON_BUILTIN), verdict(1'b1, REASON_BUILTIN),
                verdict(1'b0, REASON_NO_PERMIT)},
              verdict(1'b0, REASON_FRAME), '{0, 2, 0, 1, 1, 0, 0, 0});

    subs = spdp_data(participant, runaway);
    frames::put_octets(subs, sender.data_sub(BUILTIN_WRITER, 2));
    frames::put_octets(subs, sender.data_sub(user_writer, 3));
    run_frame("SPDP parameter past its DATA", sender.message(participant, subs),
              '{verdict(1'b1, REASON_SPDP), verdict(1'b1, REASON_BUILTIN), verdict(1'b0, REASON_NO_PERMIT)},
              verdict(1'b0, REASON_FRAME), '{1, 1, 0, 1, 1, 0, 0, 0});

    subs = sedp_data(participant, 1'b0, runaway);
    frames::put_octets(subs, sender.data_sub(BUILTIN_WRITER, 2));
    frames::put_octets(subs, sender.data_sub(user_writer, 3));
    run_frame("inline QoS list past its DATA", sender.message(participant, subs),
              '{verdict(1'b1, REASON_BUILTIN), verdict(1'b1, REASON_BUILTIN),
                verdict(1'b0, REASON_NO_PERMIT)},
              verdict(1'b0, REASON_FRAME), '{0, 2, 0, 1, 1, 0, 0, 0});

    // A second participant announced behind the runaway list
    subs = sedp_data(participant, runaway, 1'b0);
    frames::put_octets(subs, spdp_data(newcomer, 1'b0));
    frames::put_octets(subs, sender.data_sub(user_writer, 3));
    run_frame("SEDP parameter past its DATA, SPDP behind it", sender.message(participant, subs),
              '{verdict(1'b1, REASON_BUILTIN), verdict(1'b1, REASON_SPDP), verdict(1'b0, REASON_NO_PERMIT)},
              verdict(1'b0, REASON_FRAME), '{1, 1, 0, 1, 1, 0, 1, 0});
    run_frame("participant announced behind the runaway list is known",
              sender.one(newcomer, BUILTIN_WRITER), '{verdict(1'b1, REASON_BUILTIN)},
              verdict(1'b1, REASON_BUILTIN), unwatched);
  endtask

  // ---------------------------------------------------------------------------
  // Runaway announcement in a truncated frame
  // ---------------------------------------------------------------------------

  // Specified: counter 10 counts a malformed frame once and counter 11 a
  // frame that ends before its IPv4 total length once, whichever unit finds
  // the fault, so a frame that is both counts in both. A runaway list in a
  // whole DATA and a parser fault (a submessage past the message, an
  // octetsToInlineQos below 16, a rejected IPv4 header) count in 10 and the
  // cut in 11. A DATA that is itself cut is an ignored announcement and
  // counts in 11 alone.
  task automatic cut_case(part_t participant, xorshift rng);
    bit          cut;
    octets_t     announcement;
    octets_t     subs;
    octets_t     bytes;
    logic [31:0] user_writer;
    int          data_end;
    net_t        net;
    verdict_t    none[$];

    cut = (harness.fault != "whole_frames");
    user_writer = stimulus::writer(rng.next()[23:0]);
    harness.note($sformatf("participant %h, user writer %h, frames %s", participant.prefix, user_writer,
                           cut ? "cut" : "whole"));

    announcement = sedp_data(participant, 1'b1, 1'b0);
    data_end = SUBMESSAGES_AT + announcement.size();
    subs = announcement;
    frames::put_octets(subs, sender.data_sub(user_writer, 3));
    bytes = sender.message(participant, subs);

    run_frame("runaway SEDP, cut behind a later writer ID",
              cut ? first_octets(bytes, data_end + WRITER_END + 4) : bytes,
              '{verdict(1'b1, REASON_BUILTIN), verdict(1'b0, REASON_NO_PERMIT)},
              verdict(1'b0, REASON_FRAME), '{0, 1, 0, 1, 1, 1, 0, 0});
    run_frame("runaway SEDP, cut at the end of its DATA",
              cut ? first_octets(bytes, data_end) : bytes,
              '{verdict(1'b1, REASON_BUILTIN)},
              verdict(1'b0, REASON_FRAME), '{0, 1, 0, 0, 1, 1, 0, 0});
    run_frame("runaway SEDP, cut inside its DATA",
              cut ? first_octets(bytes, SUBMESSAGES_AT + DATA_FIXED + 8) : bytes,
              '{verdict(1'b1, REASON_BUILTIN)},
              verdict(1'b0, REASON_FRAME), '{0, 1, 0, 0, 0, 1, 0, 0});

    announcement = sedp_data(participant, 1'b0, 1'b1);
    data_end = SUBMESSAGES_AT + announcement.size();
    subs = announcement;
    frames::put_octets(subs, sender.data_sub(user_writer, 3));
    bytes = sender.message(participant, subs);
    run_frame("runaway inline QoS, cut behind a later writer ID",
              cut ? first_octets(bytes, data_end + WRITER_END + 4) : bytes,
              '{verdict(1'b1, REASON_BUILTIN), verdict(1'b0, REASON_NO_PERMIT)},
              verdict(1'b0, REASON_FRAME), '{0, 1, 0, 1, 1, 1, 0, 0});

    // Parser faults ahead of the cut
    subs = sender.data_sub(BUILTIN_WRITER, 2);
    frames::put_octets(subs, frames::sub_raw(8'h07, 1'b1, 2000, 28));
    frames::put_octets(subs, sender.data_sub(user_writer, 3));
    bytes = sender.message(participant, subs);
    run_frame("submessage past the message, cut behind it",
              cut ? first_octets(bytes, bytes.size() - 8) : bytes,
              '{verdict(1'b1, REASON_BUILTIN)}, verdict(1'b0, REASON_FRAME), '{0, 1, 0, 0, 1, 1, 0, 0});

    subs = sender.data_sub(BUILTIN_WRITER, 2);
    frames::put_octets(subs, short_otiq(user_writer));
    frames::put_octets(subs, sender.data_sub(user_writer, 3));
    bytes = sender.message(participant, subs);
    run_frame("octetsToInlineQos 8, cut behind it",
              cut ? first_octets(bytes, bytes.size() - 8) : bytes,
              '{verdict(1'b1, REASON_BUILTIN)}, verdict(1'b0, REASON_FRAME), '{0, 1, 0, 0, 1, 1, 0, 0});

    net = frames::default_net(participant.ip, participant.port, 32'h0A63_0001, 16'd7411);
    net.ihl_override = 4;
    net.cut = cut ? 12 : 0;
    run_frame("IPv4 header with IHL 4, cut",
              frames::udp_frame(net, frames::rtps_message(participant.prefix, subs)),
              none, verdict(1'b0, REASON_FRAME), '{0, 0, 0, 0, 1, 1, 0, 0});
  endtask

  // DATA with an octetsToInlineQos of 8
  function automatic octets_t short_otiq(logic [31:0] writer);
    data_opts_t o;
    octets_t    payload;
    o = frames::default_data();
    o.otiq_override = 8;
    payload = '{8'h00, 8'h01, 8'h00, 8'h00, 8'h11, 8'h22, 8'h33, 8'h44};
    return frames::sub_data(o, 32'h0, writer, 64'd5, payload);
  endfunction

  // ---------------------------------------------------------------------------
  // Inline QoS lengths that are not a multiple of four
  // ---------------------------------------------------------------------------

  // Specified: the inline QoS list is skipped up to its PID_SENTINEL, and each
  // parameter length is rounded up to four octets, counted from the start of
  // the list, as in the announcement's own list. An odd octetsToInlineQos
  // does not move them.
  task automatic inline_case(part_t newcomer, part_t latecomer);
    bit unrounded;
    int one_length[$];
    int lengths[$];

    unrounded  = (harness.fault == "unrounded");
    one_length = '{5};
    lengths    = '{1, 2, 3, 6};
    harness.note($sformatf("participants %h and %h, last inline parameter %s", newcomer.prefix,
                           latecomer.prefix, unrounded ? "unpadded" : "padded"));

    run_frame("inline QoS length 5, little-endian",
              spdp_inline_frame(newcomer, odd_inline_list(one_length, 1'b1, unrounded), 1'b1, 0),
              '{verdict(1'b1, REASON_SPDP)}, verdict(1'b1, REASON_SPDP), '{2, 0, 0, 0, 0, 0, 1, 0});
    run_frame("participant of inline QoS length 5 is known", sender.one(newcomer, BUILTIN_WRITER),
              '{verdict(1'b1, REASON_BUILTIN)}, verdict(1'b1, REASON_BUILTIN), unwatched);

    run_frame("inline QoS lengths 1 2 3 6, big-endian, odd offset",
              spdp_inline_frame(latecomer, odd_inline_list(lengths, 1'b0, unrounded), 1'b0, 1),
              '{verdict(1'b1, REASON_SPDP)}, verdict(1'b1, REASON_SPDP), '{2, 0, 0, 0, 0, 0, 1, 0});
    run_frame("participant of inline QoS lengths 1 2 3 6 is known", sender.one(latecomer, BUILTIN_WRITER),
              '{verdict(1'b1, REASON_BUILTIN)}, verdict(1'b1, REASON_BUILTIN), unwatched);
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    xorshift rng;
    string   variant;
    string   fault_name;
    part_t   participant;
    part_t   newcomer;

    if (!$value$plusargs("case=%s", variant)) variant = "runaway";
    case (variant)
      "cut":    fault_name = "whole_frames";
      "inline": fault_name = "unrounded";
      default:  fault_name = "whole_lists";
    endcase
    harness.start_run("announce", variant, fault_name);
    rng = harness.random_source();
    sender = new(rng.next());
    model = new();
    harness.cold_start(rng);

    // The model skips the frame that the start-up discards
    model.cut_pending = 1'b0;

    participant = sender.make_part(1, 1 + rng.below(100));
    newcomer    = sender.make_part(2, 101 + rng.below(100));
    if (variant != "inline") begin
      run_frame("participant learned by SPDP", sender.spdp(participant), '{verdict(1'b1, REASON_SPDP)},
                verdict(1'b1, REASON_SPDP), unwatched);
    end

    case (variant)
      "cut":    cut_case(participant, rng);
      "inline": inline_case(participant, newcomer);
      default:  runaway_case(participant, newcomer, rng);
    endcase

    harness.finish();
  end

endmodule
