`timescale 1ns/1ps

module tnr_tb;

  localparam int REPORT_LIMIT = 10;
  localparam int INIT_CYCLES = 1028;
  localparam real RING_PERIOD = 40.0;
  localparam real RING_FIRST_RISE = 3.01;
  localparam logic [7:0] NODE = 8'h1C;
  localparam logic [31:0] ID_VALUE = 32'h544E5201;
  localparam logic [31:0] RESET_FRAME_SIZE = {4'd0, 12'd1280, 4'd0, 12'd1920};

  localparam int KIND_UNKNOWN = 0;
  localparam int KIND_READ_ONLY = 1;
  localparam int KIND_STAGED = 2;
  localparam int KIND_NOISE = 3;
  localparam int KIND_COMMIT = 4;
  localparam int KIND_STATUS = 5;

  // trace lines
  typedef struct packed {
    logic [1:0]  spare;
    logic        rst_core_n;
    logic        rst_ring_n;
    logic        pix_valid;
    logic        pix_last;
    logic        pix_user;
    logic [23:0] pix_data;
    logic        ref_valid;
    logic        ref_last;
    logic        ref_user;
    logic [31:0] ref_data;
    logic        wb_ready;
    logic        dm_ready;
  } core_inputs_t;

  typedef struct packed {
    logic        pix_ready;
    logic        ref_ready;
    logic        wb_valid;
    logic        wb_last;
    logic        wb_user;
    logic [31:0] wb_data;
    logic        dm_valid;
    logic        dm_last;
    logic        dm_user;
    logic [23:0] dm_data;
  } core_outputs_t;

  typedef struct packed {
    logic [1:0]  spare;
    logic        in_valid;
    logic        out_ready;
    logic [31:0] in_data;
  } ring_inputs_t;

  typedef struct packed {
    logic [1:0]  spare;
    logic        in_ready;
    logic        out_valid;
    logic [31:0] out_data;
  } ring_outputs_t;

  logic        clk_core;
  logic        rst_core_n;
  logic [23:0] s_pix_tdata;
  logic        s_pix_tvalid;
  logic        s_pix_tready;
  logic        s_pix_tlast;
  logic        s_pix_tuser;
  logic [31:0] s_ref_tdata;
  logic        s_ref_tvalid;
  logic        s_ref_tready;
  logic        s_ref_tlast;
  logic        s_ref_tuser;
  logic [31:0] m_wb_tdata;
  logic        m_wb_tvalid;
  logic        m_wb_tready;
  logic        m_wb_tlast;
  logic        m_wb_tuser;
  logic [23:0] m_dm_tdata;
  logic        m_dm_tvalid;
  logic        m_dm_tready;
  logic        m_dm_tlast;
  logic        m_dm_tuser;
  logic        clk_ring;
  logic        rst_ring_n;
  logic        ring_in_valid;
  logic        ring_in_ready;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_ready;
  logic [31:0] ring_out_data;
  logic        scan_en;
  logic        scan_mode;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  core_inputs_t  core_drive;
  core_outputs_t core_seen;
  ring_inputs_t  ring_drive;
  ring_outputs_t ring_seen;

  logic        reset_rise;
  logic        drive_core_reset_n;
  logic        drive_ring_reset_n;

  // both resets start high for 1 ns so that the asynchronous clear sees an edge
  // flops behind closed clock gates are otherwise never cleared in a two-state simulation
  initial begin
    reset_rise = 1'b1;
    #1 reset_rise = 1'b0;
  end

  assign rst_core_n = drive_core_reset_n | reset_rise;
  assign rst_ring_n = drive_ring_reset_n | reset_rise;

  assign {drive_core_reset_n, drive_ring_reset_n,
          s_pix_tvalid, s_pix_tlast, s_pix_tuser, s_pix_tdata,
          s_ref_tvalid, s_ref_tlast, s_ref_tuser, s_ref_tdata,
          m_wb_tready, m_dm_tready} = core_drive[65:0];

  assign core_seen = {s_pix_tready, s_ref_tready,
                      m_wb_tvalid, m_wb_tlast, m_wb_tuser, m_wb_tdata,
                      m_dm_tvalid, m_dm_tlast, m_dm_tuser, m_dm_tdata};

  assign {ring_in_valid, ring_out_ready, ring_in_data} = ring_drive[33:0];

  assign ring_seen = {2'b00, ring_in_ready, ring_out_valid, ring_out_data};

  assign scan_en = 1'b0;
  assign scan_mode = 1'b0;
  assign scan_in = '0;

  tnr dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .s_pix_tdata    (s_pix_tdata),
    .s_pix_tvalid   (s_pix_tvalid),
    .s_pix_tready   (s_pix_tready),
    .s_pix_tlast    (s_pix_tlast),
    .s_pix_tuser    (s_pix_tuser),
    .s_ref_tdata    (s_ref_tdata),
    .s_ref_tvalid   (s_ref_tvalid),
    .s_ref_tready   (s_ref_tready),
    .s_ref_tlast    (s_ref_tlast),
    .s_ref_tuser    (s_ref_tuser),
    .m_wb_tdata     (m_wb_tdata),
    .m_wb_tvalid    (m_wb_tvalid),
    .m_wb_tready    (m_wb_tready),
    .m_wb_tlast     (m_wb_tlast),
    .m_wb_tuser     (m_wb_tuser),
    .m_dm_tdata     (m_dm_tdata),
    .m_dm_tvalid    (m_dm_tvalid),
    .m_dm_tready    (m_dm_tready),
    .m_dm_tlast     (m_dm_tlast),
    .m_dm_tuser     (m_dm_tuser),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // reporting
  int errors;
  bit failed;

  // only the first cause is printed, later ones follow from it
  function automatic void stop_run(string message);
    if (!failed)
      $display("BENCH FAIL: %s", message);
    failed = 1;
    $finish;
  endfunction

  function automatic void report(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR %s", message);
    if (errors == REPORT_LIMIT)
      stop_run($sformatf("%0d errors, run stopped at %0.2f ns", errors, $realtime));
  endfunction

  function automatic void compare(string where, string field, logic [31:0] expected, logic [31:0] actual);
    if (expected !== actual)
      report($sformatf("%s: %s expected %0h actual %0h", where, field, expected, actual));
  endfunction

  // trace files
  function automatic string case_folder();
    string name;
    if (!$value$plusargs("case=%s", name))
      stop_run("no +case=NAME given");
    return {"tests/cases/", name};
  endfunction

  function automatic int open_trace(string folder, string name);
    int fd;
    fd = $fopen({folder, "/", name}, "r");
    if (fd == 0)
      stop_run($sformatf("cannot open %s/%s", folder, name));
    return fd;
  endfunction

  function automatic bit is_hex(string text);
    byte character;
    for (int i = 0; i < text.len(); i++) begin
      character = text[i];
      if (!((character >= "0" && character <= "9") ||
            (character >= "a" && character <= "f") ||
            (character >= "A" && character <= "F")))
        return 0;
    end
    return 1;
  endfunction

  function automatic bit read_line(int fd, string name, int digits, int bits, output logic [67:0] value);
    string text;
    byte character;
    bit found;
    value = '0;
    found = 0;
    while (!found) begin
      if ($fgets(text, fd) == 0)
        return 0;
      while (text.len() > 0) begin
        character = text[text.len() - 1];
        if (character != "\n" && character != "\r" && character != " " && character != "\t")
          break;
        text = text.substr(0, text.len() - 2);
      end
      found = text.len() != 0;
    end
    if (text.len() != digits || !is_hex(text))
      stop_run($sformatf("%s: line \"%s\" is not %0d hex digits", name, text, digits));
    void'($sscanf(text, "%h", value));
    if (value >> bits != 0)
      stop_run($sformatf("%s: line %s sets bits above the format", name, text));
    return 1;
  endfunction

  // programmed frame sizes
  logic [31:0] frame_sizes[$];

  function automatic bit width_programmed(int width);
    foreach (frame_sizes[i])
      if (int'(frame_sizes[i][11:0]) == width)
        return 1;
    return 0;
  endfunction

  function automatic bit height_possible(int width, int rows);
    foreach (frame_sizes[i])
      if (int'(frame_sizes[i][11:0]) == width && int'(frame_sizes[i][27:16]) >= rows)
        return 1;
    return 0;
  endfunction

  function automatic bit size_programmed(int width, int rows);
    foreach (frame_sizes[i])
      if (int'(frame_sizes[i][11:0]) == width && int'(frame_sizes[i][27:16]) == rows)
        return 1;
    return 0;
  endfunction

  // output framing
  bit frame_open[2];
  bit frame_skipped[2];
  int row_beats[2];
  int row_length[2];
  int frame_rows[2];
  int frames_checked[2];

  function automatic string stream_name(int stream);
    return stream == 0 ? "m_wb" : "m_dm";
  endfunction

  function automatic void frame_fault(int stream, string message);
    report($sformatf("%s: %s", stream_name(stream), message));
    frame_open[stream] = 0;
    frame_skipped[stream] = 1;
  endfunction

  function automatic void close_frame(int stream, int cycle, bit at_end);
    bit complete;
    complete = row_beats[stream] == 0 && size_programmed(2 * row_length[stream], frame_rows[stream]);
    if (complete)
      frames_checked[stream]++;
    else if (!at_end)
      frame_fault(stream, $sformatf("frame ends in core cycle %0d after %0d rows of %0d pairs and %0d more, no programmed size",
                                    cycle, frame_rows[stream], row_length[stream], row_beats[stream]));
    frame_open[stream] = 0;
  endfunction

  function automatic void output_beat(int stream, int cycle, bit last, bit user);
    if (user) begin
      if (frame_open[stream])
        close_frame(stream, cycle, 0);
      frame_open[stream] = 1;
      frame_skipped[stream] = 0;
      row_beats[stream] = 0;
      row_length[stream] = 0;
      frame_rows[stream] = 0;
    end else if (!frame_open[stream]) begin
      if (!frame_skipped[stream])
        report($sformatf("%s: beat without tuser in core cycle %0d, no frame open", stream_name(stream), cycle));
      return;
    end

    row_beats[stream]++;
    if (last) begin
      if (row_length[stream] == 0) begin
        row_length[stream] = row_beats[stream];
        if (!width_programmed(2 * row_length[stream])) begin
          frame_fault(stream, $sformatf("first row ends after %0d pairs in core cycle %0d, no programmed width",
                                        row_beats[stream], cycle));
          return;
        end
      end else if (row_beats[stream] != row_length[stream]) begin
        frame_fault(stream, $sformatf("row ends after %0d pairs in core cycle %0d, rows have %0d",
                                      row_beats[stream], cycle, row_length[stream]));
        return;
      end
      frame_rows[stream]++;
      row_beats[stream] = 0;
      if (!height_possible(2 * row_length[stream], frame_rows[stream]))
        frame_fault(stream, $sformatf("frame has more than %0d rows in core cycle %0d, no programmed height",
                                      frame_rows[stream] - 1, cycle));
    end else if (row_length[stream] != 0 && row_beats[stream] >= row_length[stream]) begin
      frame_fault(stream, $sformatf("no tlast on pair %0d of a row in core cycle %0d", row_beats[stream] - 1, cycle));
    end
  endfunction

  // m_wb and m_dm pairs
  logic [25:0] wb_pairs[$];
  logic [25:0] dm_pairs[$];
  int pairs_matched;

  function automatic void match_pairs(int cycle);
    logic [25:0] wb_pair;
    logic [25:0] dm_pair;
    while (wb_pairs.size() > 0 && dm_pairs.size() > 0) begin
      wb_pair = wb_pairs.pop_front();
      dm_pair = dm_pairs.pop_front();
      if (wb_pair != dm_pair)
        report($sformatf("core cycle %0d: pair %0d differs between m_wb (%h) and m_dm (%h)",
                         cycle, pairs_matched, wb_pair, dm_pair));
      pairs_matched++;
    end
  endfunction

  // run state
  real core_period;
  int core_lines;
  real run_end;
  core_inputs_t core_drive_last;
  core_outputs_t core_seen_last;
  bit core_held;
  int core_release;
  logic [33:0] wb_kept;
  logic [25:0] dm_kept;
  bit line_open;
  int line_first;
  int line_beats;
  int lines_measured;
  int lowest_hundredths;
  bit ring_sampled;
  bit ring_sampled_before;
  bit ring_reset_last;
  ring_inputs_t ring_drive_last;
  ring_outputs_t ring_seen_last;
  logic [31:0] ring_kept;
  logic [63:0] ring_packets[$];
  bit ring_in_second;
  bit ring_out_second;
  logic [31:0] ring_in_header;
  logic [31:0] ring_out_header;
  int ring_lines;
  bit ring_trace_ended;
  real ring_trace_end;
  int requests_answered;

  // core checks
  function automatic void check_core(int cycle, core_outputs_t expected, core_outputs_t actual);
    string where;
    if (expected === actual)
      return;
    where = $sformatf("core cycle %0d (%0.2f ns)", cycle, $realtime);
    compare(where, "s_pix_tready", expected.pix_ready, actual.pix_ready);
    compare(where, "s_ref_tready", expected.ref_ready, actual.ref_ready);
    compare(where, "m_wb_tvalid", expected.wb_valid, actual.wb_valid);
    compare(where, "m_wb_tlast", expected.wb_last, actual.wb_last);
    compare(where, "m_wb_tuser", expected.wb_user, actual.wb_user);
    compare(where, "m_wb_tdata", expected.wb_data, actual.wb_data);
    compare(where, "m_dm_tvalid", expected.dm_valid, actual.dm_valid);
    compare(where, "m_dm_tlast", expected.dm_last, actual.dm_last);
    compare(where, "m_dm_tuser", expected.dm_user, actual.dm_user);
    compare(where, "m_dm_tdata", {8'd0, expected.dm_data}, {8'd0, actual.dm_data});
  endfunction

  // called after line c of core_in is applied, when both halves of each handshake are known
  function automatic void core_monitor(int cycle, core_outputs_t seen);
    bit reset_hit;
    bit quiet;
    bit live;
    logic [33:0] wb_beat;
    logic [25:0] dm_beat;
    string where;

    reset_hit = !core_drive_last.rst_core_n;
    quiet = core_held || cycle <= core_release + INIT_CYCLES;
    live = core_drive.rst_core_n;
    wb_beat = {seen.wb_last, seen.wb_user, seen.wb_data};
    dm_beat = {seen.dm_last, seen.dm_user, seen.dm_data};
    where = $sformatf("core cycle %0d", cycle);

    // reset and init
    if (quiet) begin
      if (seen.pix_ready || seen.ref_ready)
        report($sformatf("%s: input tready high during core reset or INIT", where));
      if (seen.wb_valid || seen.dm_valid)
        report($sformatf("%s: master tvalid high during core reset or INIT", where));
      if (wb_beat != 0 || dm_beat != 0)
        report($sformatf("%s: master outputs not cleared during core reset or INIT", where));
    end else if (cycle == core_release + INIT_CYCLES + 2 && live && !reset_hit) begin
      // a beat offered in the first cycle after INIT is taken by the next cycle, unless it is
      // a start beat and the other source offers none
      if (core_drive_last.pix_valid && !core_seen_last.pix_ready && !seen.pix_ready &&
          (!core_drive_last.pix_user || (core_drive_last.ref_valid && core_drive_last.ref_user)))
        report($sformatf("%s: s_pix beat offered in the first cycle after INIT not taken by the next cycle", where));
      if (core_drive_last.ref_valid && !core_seen_last.ref_ready && !seen.ref_ready &&
          (!core_drive_last.ref_user || (core_drive_last.pix_valid && core_drive_last.pix_user)))
        report($sformatf("%s: s_ref beat offered in the first cycle after INIT not taken by the next cycle", where));
    end

    if (!core_drive.rst_core_n) begin
      core_held = 1;
    end else if (core_held) begin
      core_held = 0;
      core_release = cycle + 1;
    end

    if (reset_hit) begin
      wb_kept = '0;
      dm_kept = '0;
      frame_open = '{0, 0};
      frame_skipped = '{0, 0};
      wb_pairs.delete();
      dm_pairs.delete();
      line_open = 0;
    end

    // master rules
    if (!reset_hit) begin
      if (core_seen_last.wb_valid && !core_drive_last.wb_ready &&
          (!seen.wb_valid || wb_beat != {core_seen_last.wb_last, core_seen_last.wb_user, core_seen_last.wb_data}))
        report($sformatf("%s: m_wb dropped or changed a beat before it was taken", where));
      if (core_seen_last.dm_valid && !core_drive_last.dm_ready &&
          (!seen.dm_valid || dm_beat != {core_seen_last.dm_last, core_seen_last.dm_user, core_seen_last.dm_data}))
        report($sformatf("%s: m_dm dropped or changed a beat before it was taken", where));
    end
    if (!seen.wb_valid && wb_beat != wb_kept)
      report($sformatf("%s: m_wb outputs %h while idle, last beat taken was %h", where, wb_beat, wb_kept));
    if (!seen.dm_valid && dm_beat != dm_kept)
      report($sformatf("%s: m_dm outputs %h while idle, last beat taken was %h", where, dm_beat, dm_kept));

    // stimulus rules
    if (!reset_hit && live) begin
      if (core_drive_last.pix_valid && !core_seen_last.pix_ready &&
          (!core_drive.pix_valid ||
           {core_drive.pix_last, core_drive.pix_user, core_drive.pix_data} !=
           {core_drive_last.pix_last, core_drive_last.pix_user, core_drive_last.pix_data}))
        report($sformatf("%s: stimulus on s_pix dropped or changed a beat before it was taken", where));
      if (core_drive_last.ref_valid && !core_seen_last.ref_ready &&
          (!core_drive.ref_valid ||
           {core_drive.ref_last, core_drive.ref_user, core_drive.ref_data} !=
           {core_drive_last.ref_last, core_drive_last.ref_user, core_drive_last.ref_data}))
        report($sformatf("%s: stimulus on s_ref dropped or changed a beat before it was taken", where));
    end

    // transfers
    if (!live)
      return;

    if (seen.wb_valid && core_drive.wb_ready) begin
      wb_kept = wb_beat;
      wb_pairs.push_back({seen.wb_user, seen.wb_last, seen.wb_data[27:16], seen.wb_data[11:0]});
      output_beat(0, cycle, seen.wb_last, seen.wb_user);
    end
    if (seen.dm_valid && core_drive.dm_ready) begin
      dm_kept = dm_beat;
      dm_pairs.push_back({seen.dm_user, seen.dm_last, seen.dm_data});
      output_beat(1, cycle, seen.dm_last, seen.dm_user);
    end
    match_pairs(cycle);

    // line rate
    if (core_drive.pix_valid && seen.pix_ready) begin
      if (core_drive.pix_user || !line_open) begin
        line_open = 1;
        line_first = cycle;
        line_beats = 0;
      end
      line_beats++;
      // rounded down, so that a line short of two pixels a cycle never prints as 2.00
      if (core_drive.pix_last) begin
        int hundredths;
        hundredths = 200 * line_beats / (cycle - line_first + 1);
        if (lines_measured == 0 || hundredths < lowest_hundredths)
          lowest_hundredths = hundredths;
        lines_measured++;
        line_open = 0;
      end
    end
  endfunction

  function automatic void finish_run(string folder, int out_file);
    logic [67:0] expected;
    run_end = $realtime;
    if (read_line(out_file, "core_out.hex", 16, 64, expected))
      report("core_out.hex has more lines than core_in.hex");
    if (ring_trace_ended && run_end - ring_trace_end > RING_PERIOD)
      report($sformatf("ring traces end at %0.2f ns, the run at %0.2f ns", ring_trace_end, run_end));
    for (int stream = 0; stream < 2; stream++)
      if (frame_open[stream])
        close_frame(stream, core_lines, 1);

    $display("case %s: %0d core cycles, %0d ring cycles, frames %0d on m_wb and %0d on m_dm, %0d pairs matched, %0d ring requests",
             folder, core_lines, ring_lines, frames_checked[0], frames_checked[1], pairs_matched, requests_answered);
    if (folder == "tests/cases/workload") begin
      if (lines_measured == 0)
        report("no complete line accepted on s_pix");
      else
        $display("FIGURE line_pixels_per_cycle %0d.%02d", lowest_hundredths / 100, lowest_hundredths % 100);
    end

    if (errors != 0)
      stop_run(errors == 1 ? "1 error" : $sformatf("%0d errors", errors));
    else
      $display("BENCH PASS");
  endfunction

  // ring checks
  function automatic void check_ring(int cycle, ring_outputs_t expected, ring_outputs_t actual);
    string where;
    if (expected === actual)
      return;
    where = $sformatf("ring cycle %0d (%0.2f ns)", cycle, $realtime);
    compare(where, "ring_in_ready", expected.in_ready, actual.in_ready);
    compare(where, "ring_out_valid", expected.out_valid, actual.out_valid);
    compare(where, "ring_out_data", expected.out_data, actual.out_data);
  endfunction

  function automatic int register_kind(logic [11:0] address);
    if (address == 12'h000 || address == 12'h005)
      return KIND_READ_ONLY;
    if (address == 12'h001 || address == 12'h002 || (address >= 12'h010 && address <= 12'h01F))
      return KIND_STAGED;
    if (address >= 12'h100 && address <= 12'h1FF)
      return KIND_NOISE;
    if (address == 12'h003)
      return KIND_COMMIT;
    if (address == 12'h004)
      return KIND_STATUS;
    return KIND_UNKNOWN;
  endfunction

  function automatic logic [31:0] unnamed_bits(logic [11:0] address);
    case (address)
      12'h001: return 32'hF000_F000;
      12'h002: return 32'hFFC0_0000;
      12'h003: return 32'hFFFF_FFFF;
      12'h004: return 32'h0000_FFC0;
      12'h005: return 32'hFFFF_F800;
      default: ;
    endcase
    if (address >= 12'h010 && address <= 12'h01F)
      return 32'hFFFF_FE00;
    if (address >= 12'h100 && address <= 12'h1FF && !address[0])
      return 32'h0000_F000;
    return 32'h0;
  endfunction

  function automatic void check_packet(int cycle, logic [63:0] request, logic [63:0] response);
    logic [31:0] header;
    logic [31:0] data;
    logic [31:0] reply_header;
    logic [31:0] reply_data;
    logic [11:0] address;
    bit write;
    bit allowed;
    int kind;
    string where;

    {header, data} = request;
    {reply_header, reply_data} = response;
    address = header[11:0];
    where = $sformatf("ring cycle %0d: packet %h %h answered %h %h", cycle, header, data, reply_header, reply_data);

    if (header[27:20] != NODE || (header[31:28] != 4'd1 && header[31:28] != 4'd2)) begin
      if (response != request)
        report($sformatf("%s, not passed on unchanged", where));
      return;
    end

    requests_answered++;
    write = header[31:28] == 4'd1;
    kind = register_kind(address);
    if (reply_header[27:0] != header[27:0])
      report($sformatf("%s, header fields not kept", where));
    case (reply_header[31:28])
      4'd9: allowed = write && kind != KIND_UNKNOWN && kind != KIND_READ_ONLY && reply_data == 0;
      4'd10: allowed = !write && kind != KIND_UNKNOWN && (reply_data & unnamed_bits(address)) == 0 &&
                       (address != 12'h000 || reply_data == ID_VALUE);
      4'd15: allowed = reply_data == 1 ||
                       (reply_data == 2 && write && (kind == KIND_STAGED || kind == KIND_NOISE || kind == KIND_COMMIT)) ||
                       (reply_data == 3 && (kind == KIND_UNKNOWN || kind == KIND_NOISE || (write && kind == KIND_READ_ONLY)));
      default: allowed = 0;
    endcase
    if (!allowed)
      report($sformatf("%s, not a valid response", where));
  endfunction

  function automatic void ring_monitor(int cycle, ring_outputs_t seen);
    bit in_reset;
    string where;

    // the node is out of reset only after two edges that sampled the reset high
    in_reset = !rst_ring_n || !ring_sampled || !ring_sampled_before;
    where = $sformatf("ring cycle %0d", cycle);

    if (in_reset) begin
      if (seen.in_ready || seen.out_valid || seen.out_data != 0)
        report($sformatf("%s: ring outputs not cleared during ring reset", where));
      ring_kept = '0;
      ring_packets.delete();
      ring_in_second = 0;
      ring_out_second = 0;
      ring_reset_last = 1;
      return;
    end

    if (ring_seen_last.out_valid && !ring_drive_last.out_ready &&
        (!seen.out_valid || seen.out_data != ring_seen_last.out_data))
      report($sformatf("%s: ring_out dropped or changed a word before it was taken", where));
    if (!seen.out_valid && seen.out_data != ring_kept)
      report($sformatf("%s: ring_out_data %h while idle, last word taken was %h", where, seen.out_data, ring_kept));
    if (!ring_reset_last && ring_drive_last.in_valid && !ring_seen_last.in_ready &&
        (!ring_drive.in_valid || ring_drive.in_data != ring_drive_last.in_data))
      report($sformatf("%s: stimulus on ring_in dropped or changed a word before it was taken", where));
    if (ring_packets.size() != 0 && seen.in_ready)
      report($sformatf("%s: ring_in_ready high while a packet is held", where));
    if (ring_packets.size() == 0 && seen.out_valid)
      report($sformatf("%s: ring_out_valid high with no packet received", where));
    ring_reset_last = 0;

    // packets
    if (ring_drive.in_valid && seen.in_ready) begin
      if (!ring_in_second) begin
        ring_in_header = ring_drive.in_data;
      end else begin
        ring_packets.push_back({ring_in_header, ring_drive.in_data});
        if (ring_in_header[31:28] == 4'd1 && ring_in_header[27:20] == NODE && ring_in_header[11:0] == 12'h001)
          frame_sizes.push_back(ring_drive.in_data & 32'h0FFF_0FFF);
      end
      ring_in_second = !ring_in_second;
    end

    if (seen.out_valid && ring_drive.out_ready) begin
      ring_kept = seen.out_data;
      if (!ring_out_second)
        ring_out_header = seen.out_data;
      else if (ring_packets.size() != 0)
        check_packet(cycle, ring_packets.pop_front(), {ring_out_header, seen.out_data});
      ring_out_second = !ring_out_second;
    end
  endfunction

  initial begin : ring_side
    string folder;
    int in_file;
    int out_file;
    logic [67:0] stimulus;
    logic [67:0] expected;
    ring_outputs_t seen;

    clk_ring = 0;
    ring_drive = '0;
    ring_drive_last = '0;
    ring_seen_last = '0;
    ring_sampled = 0;
    ring_sampled_before = 0;
    ring_reset_last = 1;
    ring_kept = '0;
    ring_in_second = 0;
    ring_out_second = 0;
    ring_in_header = '0;
    ring_out_header = '0;
    ring_lines = 0;
    ring_trace_ended = 0;
    ring_trace_end = 0.0;
    requests_answered = 0;

    #(RING_FIRST_RISE);
    folder = case_folder();
    in_file = open_trace(folder, "ring_in.hex");
    out_file = open_trace(folder, "ring_out.hex");

    for (int cycle = 0; !failed; cycle++) begin
      #(RING_FIRST_RISE + RING_PERIOD * cycle - $realtime);
      clk_ring = 1;
      ring_sampled_before = ring_sampled;
      ring_sampled = rst_ring_n;

      #(RING_PERIOD / 2.0);
      clk_ring = 0;
      if (ring_trace_ended)
        continue;

      if (!read_line(in_file, "ring_in.hex", 9, 34, stimulus)) begin
        if (read_line(out_file, "ring_out.hex", 9, 34, expected))
          report("ring_out.hex has more lines than ring_in.hex");
        ring_trace_ended = 1;
        ring_trace_end = $realtime;
        ring_drive = '0;
        continue;
      end
      if (!read_line(out_file, "ring_out.hex", 9, 34, expected)) begin
        stop_run($sformatf("ring_out.hex ends at line %0d, before ring_in.hex", cycle));
        break;
      end

      seen = ring_seen;
      check_ring(cycle, ring_outputs_t'(expected[35:0]), seen);
      ring_drive_last = ring_drive;
      ring_drive = ring_inputs_t'(stimulus[35:0]);
      ring_monitor(cycle, seen);
      ring_seen_last = seen;
      ring_lines++;
    end
  end

  initial begin : core_side
    string folder;
    int in_file;
    int out_file;
    real watchdog_ns;
    logic [67:0] stimulus;
    logic [67:0] expected;
    core_outputs_t seen;

    errors = 0;
    failed = 0;
    clk_core = 0;
    core_drive = '0;
    core_drive_last = '0;
    core_seen_last = '0;
    core_held = 1;
    core_release = -INIT_CYCLES - 2;
    wb_kept = '0;
    dm_kept = '0;
    line_open = 0;
    line_first = 0;
    line_beats = 0;
    lines_measured = 0;
    lowest_hundredths = 0;
    pairs_matched = 0;
    frame_sizes = {RESET_FRAME_SIZE};
    for (int stream = 0; stream < 2; stream++) begin
      frame_open[stream] = 0;
      frame_skipped[stream] = 0;
      row_beats[stream] = 0;
      row_length[stream] = 0;
      frame_rows[stream] = 0;
      frames_checked[stream] = 0;
    end

    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 9.52;
    folder = case_folder();

    // run length and watchdog
    in_file = open_trace(folder, "core_in.hex");
    core_lines = 0;
    while (read_line(in_file, "core_in.hex", 17, 66, stimulus))
      core_lines++;
    $fclose(in_file);
    if (core_lines == 0)
      stop_run($sformatf("%s/core_in.hex is empty", folder));
    in_file = open_trace(folder, "core_in.hex");
    out_file = open_trace(folder, "core_out.hex");

    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns))
      watchdog_ns = core_period * (core_lines + 64);
    fork
      begin
        #(watchdog_ns);
        stop_run($sformatf("watchdog, run not finished after %0.2f ns", watchdog_ns));
      end
    join_none

    for (int cycle = 0; cycle < core_lines; cycle++) begin
      #(core_period * (cycle + 0.5) - $realtime);
      clk_core = 1;

      #(core_period * (cycle + 1) - $realtime);
      clk_core = 0;
      void'(read_line(in_file, "core_in.hex", 17, 66, stimulus));
      if (!read_line(out_file, "core_out.hex", 16, 64, expected)) begin
        stop_run($sformatf("core_out.hex ends at line %0d, before core_in.hex", cycle));
        break;
      end

      seen = core_seen;
      check_core(cycle, core_outputs_t'(expected[63:0]), seen);
      core_drive_last = core_drive;
      core_drive = core_inputs_t'(stimulus);
      core_monitor(cycle, seen);
      core_seen_last = seen;
    end

    if (!failed)
      finish_run(folder, out_file);
    $finish;
  end

endmodule
