// Self-checking top-level testbench of Pompano-RSZ
module pompano_rsz_tb;
  import rsz_tb_pkg::*;

  localparam int MAX_STREAM = 65536;
  localparam int MAX_PLAYED = 262144;
  localparam int MAX_WRITES = 4096;
  localparam int MAX_WORDS = 16384;
  localparam int MAX_TENSORS = 256;
  localparam int META_WORDS = 16;
  localparam int SRAMS = 2 * LANES;

  // Clocks
  real    period_ns = 7.5;
  logic   clk_core = 1'b0;
  logic   clk_fabric = 1'b0;
  longint core_edge = 0;
  longint watchdog_edges = 2_000_000;

  // Design ports
  logic                rst_core_n = 1'b0;
  logic                rst_fabric_n = 1'b0;
  logic                scan_en = 1'b0;
  logic                scan_mode = 1'b0;
  logic [7:0]          scan_in = '0;
  logic [7:0]          scan_out;
  logic [47:0]         s_axis_tdata = '0;
  logic                s_axis_tuser = 1'b0;
  logic                s_axis_tlast = 1'b0;
  logic                s_axis_tvalid = 1'b0;
  logic                s_axis_tready;
  logic [63:0]         m_axis_tdata;
  logic [7:0]          m_axis_tkeep;
  logic                m_axis_tlast;
  logic [1:0]          m_axis_tdest;
  logic                m_axis_tvalid;
  logic                m_axis_tready;
  logic [11:0]         s_axil_awaddr;
  logic [2:0]          s_axil_awprot;
  logic                s_axil_awvalid;
  logic                s_axil_awready;
  logic [31:0]         s_axil_wdata;
  logic [3:0]          s_axil_wstrb;
  logic                s_axil_wvalid;
  logic                s_axil_wready;
  logic [1:0]          s_axil_bresp;
  logic                s_axil_bvalid;
  logic                s_axil_bready;
  logic [11:0]         s_axil_araddr;
  logic [2:0]          s_axil_arprot;
  logic                s_axil_arvalid;
  logic                s_axil_arready;
  logic [31:0]         s_axil_rdata;
  logic [1:0]          s_axil_rresp;
  logic                s_axil_rvalid;
  logic                s_axil_rready;
  logic                bist_en = 1'b0;
  logic [SRAMS-1:0]    bist_men = '0;
  logic                bist_wen = 1'b0;
  logic                bist_ren = 1'b0;
  logic [7:0]          bist_addr = '0;
  logic [47:0]         bist_din = '0;
  logic [47:0]         bist_bm = '0;
  logic [2:0]          bist_sel = '0;
  logic [47:0]         bist_dout;

  pompano_rsz dut (
    .clk_core       (clk_core),
    .clk_fabric     (clk_fabric),
    .rst_core_n     (rst_core_n),
    .rst_fabric_n   (rst_fabric_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tdest   (m_axis_tdest),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_bm        (bist_bm),
    .bist_sel       (bist_sel),
    .bist_dout      (bist_dout)
  );

  rsz_tb_axil_master u_axil (
    .clk_core     (clk_core),
    .clk_fabric   (clk_fabric),
    .rst_fabric_n (rst_fabric_n),
    .awaddr       (s_axil_awaddr),
    .awprot       (s_axil_awprot),
    .awvalid      (s_axil_awvalid),
    .awready      (s_axil_awready),
    .wdata        (s_axil_wdata),
    .wstrb        (s_axil_wstrb),
    .wvalid       (s_axil_wvalid),
    .wready       (s_axil_wready),
    .bresp        (s_axil_bresp),
    .bvalid       (s_axil_bvalid),
    .bready       (s_axil_bready),
    .araddr       (s_axil_araddr),
    .arprot       (s_axil_arprot),
    .arvalid      (s_axil_arvalid),
    .arready      (s_axil_arready),
    .rdata        (s_axil_rdata),
    .rresp        (s_axil_rresp),
    .rvalid       (s_axil_rvalid),
    .rready       (s_axil_rready)
  );

  rsz_tb_dma_sink u_sink (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .tdata      (m_axis_tdata),
    .tkeep      (m_axis_tkeep),
    .tlast      (m_axis_tlast),
    .tdest      (m_axis_tdest),
    .tvalid     (m_axis_tvalid),
    .tready     (m_axis_tready)
  );

  rsz_tb_reset_window u_core_window (.clk(clk_core), .rst_n(rst_core_n));

  // Clock generation
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.5;
    u_axil.quarter_ns = period_ns / 4.0;
    u_sink.quarter_ns = period_ns / 4.0;
    forever begin
      #(period_ns / 2.0 * 1ns);
      core_edge++;
      clk_core = 1'b1;
      clk_fabric = !clk_fabric;
      #(period_ns / 2.0 * 1ns);
      clk_core = 1'b0;
    end
  end

  int errors = 0;

  task automatic error(input string text);
    errors++;
    if (errors <= 30) $display("ERROR cycle %0d: %s", core_edge, text);
  endtask

  function automatic int total_errors();
    return errors + u_axil.errors + u_sink.errors;
  endfunction

  task automatic finish_run();
    $display("errors %0d (bench %0d, AXI4-Lite %0d, DMA %0d) after %0d core cycles",
             total_errors(), errors, u_axil.errors, u_sink.errors, core_edge);
    if (total_errors() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  always @(posedge clk_core) begin
    if (core_edge >= watchdog_edges) begin
      $display("ERROR watchdog expired after %0d core cycles", core_edge);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Timing points: inputs change a quarter period after a rising edge, and ports are
  // sampled at the falling edge, where the transfer of the next rising edge is known.
  task automatic core_drive();
    @(posedge clk_core);
    #(period_ns / 4.0 * 1ns);
  endtask

  task automatic core_sample();
    @(negedge clk_core);
  endtask

  task automatic fabric_drive();
    @(posedge clk_fabric);
    #(period_ns / 4.0 * 1ns);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) core_drive();
  endtask

  // Returns at the drive point after rising edge number edge_number
  task automatic wait_edge(input longint edge_number);
    if (core_edge > edge_number) begin
      error($sformatf("scenario step for edge %0d came at edge %0d", edge_number, core_edge));
    end
    while (core_edge < edge_number) core_drive();
  endtask

  // ISP ready
  always @(negedge clk_core) begin
    if (u_core_window.blocked() && s_axis_tready) error("s_axis_tready high in core reset");
    if (u_core_window.released() && !s_axis_tready) error("s_axis_tready low outside core reset");
  end

  // Cases, in two slots for the settings switch. Arrays have fixed sizes and counts,
  // because Verilator 5.046 mixes up the elements of arrays of queues.
  logic [31:0]  meta [2][META_WORDS];
  logic [75:0]  writes [2][MAX_WRITES];
  int           write_count [2];
  string        case_name [2];
  logic [50:0]  stream_lines [MAX_STREAM];
  int           stream_length = 0;
  int           frame_line [$];
  tensor_word_t expected_words [2][LANES][MAX_WORDS];
  int           expected_word_total [2][LANES];
  int           expected_start [2][LANES][MAX_TENSORS];
  int           expected_tensor_total [2][LANES];

  logic [31:0]  meta_buffer [META_WORDS];
  logic [75:0]  write_buffer [MAX_WRITES];
  logic [72:0]  word_buffer [MAX_WORDS];
  logic [50:0]  stream_buffer [MAX_STREAM];

  task automatic load_case(input int slot, input string name);
    string folder;
    int    words;
    folder = {"tests/cases/", name, "/"};
    case_name[slot] = name;
    foreach (meta_buffer[i]) meta_buffer[i] = '0;
    $readmemh({folder, "meta.hex"}, meta_buffer);
    if (meta_buffer[2] != LANES) begin
      error($sformatf("case %s is missing or not made for %0d lanes", name, LANES));
      finish_run();
    end
    foreach (meta_buffer[i]) meta[slot][i] = meta_buffer[i];

    write_count[slot] = int'(meta_buffer[0]);
    if (write_count[slot] > MAX_WRITES || meta_buffer[1] > MAX_STREAM) begin
      error($sformatf("case %s is larger than the testbench holds", name));
      finish_run();
    end
    if (write_count[slot] > 0) $readmemh({folder, "registers.hex"}, write_buffer);
    for (int i = 0; i < write_count[slot]; i++) writes[slot][i] = write_buffer[i];

    $readmemh({folder, "stream.hex"}, stream_buffer);
    if (slot == 0) begin
      stream_length = int'(meta_buffer[1]);
      frame_line.delete();
      for (int i = 0; i < stream_length; i++) begin
        stream_lines[i] = stream_buffer[i];
        if (stream_buffer[i][50] && stream_buffer[i][49]) frame_line.push_back(i);
      end
    end else begin
      if (int'(meta_buffer[1]) != stream_length) error($sformatf("case %s has another stream", name));
      for (int i = 0; i < stream_length; i++) begin
        if (stream_buffer[i] != stream_lines[i]) begin
          error($sformatf("case %s has another stream at line %0d", name, i));
          break;
        end
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      words = int'(meta_buffer[3 + lane]);
      if (words > MAX_WORDS) begin
        error($sformatf("case %s lane %0d is larger than the testbench holds", name, lane));
        finish_run();
      end
      expected_word_total[slot][lane] = words;
      expected_tensor_total[slot][lane] = 0;
      if (words > 0) $readmemh({folder, $sformatf("expect%0d.hex", lane)}, word_buffer);
      for (int i = 0; i < words; i++) begin
        if (i == 0 || word_buffer[i - 1][72]) begin
          if (expected_tensor_total[slot][lane] < MAX_TENSORS) begin
            expected_start[slot][lane][expected_tensor_total[slot][lane]] = i;
          end
          expected_tensor_total[slot][lane]++;
        end
        expected_words[slot][lane][i] = word_buffer[i];
      end
      if (expected_tensor_total[slot][lane] > MAX_TENSORS) begin
        error($sformatf("case %s lane %0d has more tensors than the testbench holds", name, lane));
        finish_run();
      end
      if (words > 0 && !word_buffer[words - 1][72]) begin
        error($sformatf("case %s lane %0d does not end with tlast", name, lane));
      end
    end
  endtask

  function automatic longint write_cycle(input int slot, input int index);
    return longint'(writes[slot][index][75:44]);
  endfunction

  function automatic logic [11:0] write_address(input int slot, input int index);
    return writes[slot][index][43:32];
  endfunction

  function automatic logic [31:0] write_data(input int slot, input int index);
    return writes[slot][index][31:0];
  endfunction

  function automatic int expected_tensors(input int slot, input int lane);
    return expected_tensor_total[slot][lane];
  endfunction

  function automatic int expected_length(input int slot, input int lane, input int tensor);
    if (tensor + 1 < expected_tensor_total[slot][lane]) begin
      return expected_start[slot][lane][tensor + 1] - expected_start[slot][lane][tensor];
    end
    return expected_word_total[slot][lane] - expected_start[slot][lane][tensor];
  endfunction

  function automatic tensor_word_t expected_word(input int slot, input int lane, input int tensor,
                                                 input int index);
    return expected_words[slot][lane][expected_start[slot][lane][tensor] + index];
  endfunction

  function automatic logic [31:0] meta_sticky(input int slot, input int lane);
    return meta[slot][3 + LANES + lane];
  endfunction

  function automatic int meta_tensors(input int slot, input int lane);
    return int'(meta[slot][3 + 2 * LANES + lane]);
  endfunction

  function automatic int meta_policy(input int slot);
    return int'(meta[slot][3 + 3 * LANES]);
  endfunction

  function automatic int total_expected_words(input int slot);
    int words;
    words = 0;
    for (int lane = 0; lane < LANES; lane++) words += expected_word_total[slot][lane];
    return words;
  endfunction

  // Each lane of the case gives one tensor per frame, or none at all
  function automatic bit one_tensor_per_frame(input int slot);
    for (int lane = 0; lane < LANES; lane++) begin
      if (expected_tensors(slot, lane) != 0 && expected_tensors(slot, lane) != frame_line.size()) return 0;
    end
    return 1;
  endfunction

  // Register access

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    bit okay;
    u_axil.write(address, data, 4'hF, okay);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit okay;
    u_axil.read(address, data, okay);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) error($sformatf("%s: %03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
  } queued_write_t;

  queued_write_t write_queue [$];
  bit            write_server_busy = 1'b0;

  // Writes that a case places during its stream
  initial begin
    bit okay;
    forever begin
      fabric_drive();
      if (write_queue.size() > 0) begin
        write_server_busy = 1'b1;
        u_axil.write(write_queue[0].address, write_queue[0].data, 4'hF, okay);
        void'(write_queue.pop_front());
        write_server_busy = 1'b0;
      end
    end
  end

  task automatic wait_writes_done();
    while (write_queue.size() > 0 || write_server_busy) fabric_drive();
  endtask

  task automatic apply_initial_writes(input int slot);
    for (int i = 0; i < write_count[slot]; i++) begin
      if (write_cycle(slot, i) == 0) write_register(write_address(slot, i), write_data(slot, i));
    end
  endtask

  // Resets

  task automatic reset_both(input int fabric_cycles);
    fabric_drive();
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    repeat (fabric_cycles) fabric_drive();
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    repeat (4) fabric_drive();
  endtask

  // Drives the reset inputs low so that rising edge first_edge is the first to see it,
  // for the given number of core edges
  task automatic reset_pulse(input bit core, input bit fabric, input longint first_edge, input int edges);
    wait_edge(first_edge - 1);
    if (core) rst_core_n = 1'b0;
    if (fabric) rst_fabric_n = 1'b0;
    wait_edge(first_edge - 1 + longint'(edges));
    if (core) rst_core_n = 1'b1;
    if (fabric) rst_fabric_n = 1'b1;
  endtask

  // Stream playback

  bit     line_accepted [MAX_PLAYED];
  int     played_lines = 0;
  longint stream_start_edge = 0;
  longint valid_cycles = 0;
  longint accepted_beats = 0;

  // Line of the stream, counted over repeated copies, where frame number frame starts
  function automatic int frame_start_line(input int frame);
    return (frame / frame_line.size()) * stream_length + frame_line[frame % frame_line.size()];
  endfunction

  function automatic longint frame_edge(input int frame);
    return stream_start_edge + longint'(frame_start_line(frame));
  endfunction

  // Waits until the first line is sampled at a rising edge of the given parity. Fabric
  // edges are the odd core edges.
  task automatic align_stream(input int parity);
    core_drive();
    if (int'((core_edge + 2) % 2) != parity) core_drive();
    stream_start_edge = core_edge + 2;
  endtask

  // Idle cycles inserted ahead of one stream line
  int gap_line = -1;
  int gap_cycles = 0;

  task automatic play(input int slot, input int copies, input int end_line);
    int next_write;
    int line;
    int total;
    next_write = 0;
    total = copies * stream_length;
    if (end_line > 0 && end_line < total) total = end_line;
    if (total > MAX_PLAYED) begin
      error("stream longer than the testbench holds");
      total = MAX_PLAYED;
    end
    while (next_write < write_count[slot] && write_cycle(slot, next_write) == 0) next_write++;
    played_lines = total;

    for (line = 0; line < total; line++) begin
      if (line == gap_line) begin
        core_drive();
        s_axis_tvalid = 1'b0;
        wait_cycles(gap_cycles - 1);
      end
      core_drive();
      {s_axis_tvalid, s_axis_tuser, s_axis_tlast, s_axis_tdata} = stream_lines[line % stream_length];
      while (line < stream_length && next_write < write_count[slot] &&
             write_cycle(slot, next_write) <= longint'(line)) begin
        write_queue.push_back('{write_address(slot, next_write), write_data(slot, next_write)});
        next_write++;
      end
      core_sample();
      line_accepted[line] = s_axis_tvalid && s_axis_tready;
      if (s_axis_tvalid) valid_cycles++;
      if (s_axis_tvalid && s_axis_tready) accepted_beats++;
    end

    core_drive();
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
  endtask

  task automatic begin_pass(input int slot, input int policy);
    write_queue.delete();
    u_sink.stall = 1'b0;
    u_sink.policy = 0;
    reset_both(8);
    u_sink.clear();
    u_sink.policy = policy;
    u_sink.check_rate = 1'b0;
    valid_cycles = 0;
    accepted_beats = 0;
    if (slot >= 0) apply_initial_writes(slot);
  endtask

  // Starts a pass with a core reset alone, which keeps the settings
  task automatic restart_core(input int parity);
    core_drive();
    rst_core_n = 1'b0;
    wait_cycles(8);
    if (int'((core_edge + 1) % 2) != parity) core_drive();
    rst_core_n = 1'b1;
    wait_cycles(8);
    u_sink.clear();
  endtask

  task automatic drain(input int slot);
    wait_cycles(4000 + 2 * total_expected_words(slot));
  endtask

  // Status and tensor counters

  task automatic read_status(input int lane, output logic [31:0] status, output logic [31:0] tensors);
    read_register(lane_address(lane, STATUS), status);
    read_register(lane_address(lane, TENSORS), tensors);
  endtask

  task automatic check_counters(input int lane, input logic [31:0] sticky);
    logic [31:0] status;
    logic [31:0] tensors;
    read_status(lane, status, tensors);
    if ((status & STATUS_STICKY) != sticky) begin
      error($sformatf("lane %0d STATUS sticky %02h, expected %02h", lane, status & STATUS_STICKY, sticky));
    end
    if (status[STATUS_BUSY]) error($sformatf("lane %0d still busy after the drain", lane));
    if (status[31:18] != 0 || status[15:7] != 0) begin
      error($sformatf("lane %0d STATUS %08h sets unlisted bits", lane, status));
    end
    if (tensors != 32'(u_sink.tensors_since_reset(lane))) begin
      error($sformatf("lane %0d TENSORS %0d, but %0d tensors were delivered", lane, tensors,
                      u_sink.tensors_since_reset(lane)));
    end
    if (u_sink.open_length[lane] != 0) error($sformatf("lane %0d stopped inside a tensor", lane));
  endtask

  // Exact comparison with a case

  function automatic string tensor_lengths(input int slot, input int lane, input bit received);
    string text;
    text = "";
    if (received) begin
      for (int i = 0; i < u_sink.item_total[lane]; i++) begin
        text = {text, $sformatf(" %0d%s@%0d", u_sink.item_length[lane][i],
                                u_sink.item_complete[lane][i] ? "" : "(cut)",
                                u_sink.item_first_edge[lane][i] - stream_start_edge)};
      end
    end else begin
      for (int i = 0; i < expected_tensors(slot, lane); i++) begin
        text = {text, $sformatf(" %0d", expected_length(slot, lane, i))};
      end
    end
    return text;
  endfunction

  task automatic compare_words(input int slot, input int lane);
    int errors_before;
    int expected_count;
    int received_count;
    int tensor;
    errors_before = errors;
    expected_count = expected_word_total[slot][lane];
    received_count = u_sink.word_total[lane];
    tensor = 0;
    for (int i = 0; i < expected_count && i < received_count; i++) begin
      if (u_sink.words[lane][i] !== expected_words[slot][lane][i]) begin
        error($sformatf("%s lane %0d word %0d (tensor %0d): got %019h, expected %019h", case_name[slot], lane,
                        i, tensor, u_sink.words[lane][i], expected_words[slot][lane][i]));
        break;
      end
      if (expected_words[slot][lane][i][72]) tensor++;
    end
    if (received_count != expected_count) begin
      error($sformatf("%s lane %0d delivered %0d words, expected %0d", case_name[slot], lane, received_count,
                      expected_count));
    end
    if (errors > errors_before) begin
      $display("  lane %0d tensors delivered: %s", lane, tensor_lengths(slot, lane, 1'b1));
      $display("  lane %0d tensors expected:  %s", lane, tensor_lengths(slot, lane, 1'b0));
    end
  endtask

  task automatic check_case(input int slot);
    wait_writes_done();
    for (int lane = 0; lane < LANES; lane++) begin
      compare_words(slot, lane);
      check_counters(lane, meta_sticky(slot, lane));
      if (32'(u_sink.tensor_count(lane)) != 32'(meta_tensors(slot, lane))) begin
        error($sformatf("%s lane %0d delivered %0d tensors, expected %0d", case_name[slot], lane,
                        u_sink.tensor_count(lane), meta_tensors(slot, lane)));
      end
    end
  endtask

  task automatic run_case(input string name, input int policy);
    load_case(0, name);
    if (policy == 1 && meta_policy(0) != 1) policy = 0;
    begin_pass(0, policy);
    align_stream(0);
    play(0, 1, 0);
    drain(0);
    check_case(0);
    $display("case %s done with DMA policy %0d", name, policy);
  endtask

  // Tensor plans: what each lane may deliver for each expected tensor

  localparam int MAX_PLAN = 64;
  expectation_t plan_kind [LANES][MAX_PLAN];
  int           plan_slot [LANES][MAX_PLAN];
  int           plan_total [LANES];
  int           plan_cuts [LANES];
  int           plan_missing [LANES];
  bit           plan_failed [LANES];

  function automatic void plan_clear();
    for (int lane = 0; lane < LANES; lane++) begin
      plan_total[lane] = 0;
    end
  endfunction

  task automatic plan_add(input int lane, input expectation_t kind, input int slot);
    if (plan_total[lane] >= MAX_PLAN) begin
      error("plan longer than the testbench holds");
      return;
    end
    plan_kind[lane][plan_total[lane]] = kind;
    plan_slot[lane][plan_total[lane]] = slot;
    plan_total[lane]++;
  endtask

  function automatic bit item_matches(input int slot, input int lane, input int tensor, input int item,
                                      input bit allow_cut, input bit allow_zero_tail, output bit zeroed);
    int          start;
    int          length;
    int          expected;
    bit          complete;
    bit          tail;
    tensor_word_t got;
    tensor_word_t want;
    zeroed = 1'b0;
    if (tensor >= expected_tensors(slot, lane)) return 0;
    start = u_sink.item_start[lane][item];
    length = u_sink.item_length[lane][item];
    complete = u_sink.item_complete[lane][item];
    expected = expected_length(slot, lane, tensor);
    if (complete && length != expected) return 0;
    if (!complete && (!allow_cut || length > expected)) return 0;
    tail = 1'b0;
    for (int i = 0; i < length; i++) begin
      got = u_sink.words[lane][start + i];
      want = expected_word(slot, lane, tensor, i);
      if (got[72:64] !== want[72:64]) return 0;
      if (!tail && got[63:0] !== want[63:0]) begin
        if (!allow_zero_tail || !complete) return 0;
        tail = 1'b1;
        zeroed = 1'b1;

        // In a partly filled word every byte from the first difference on is zero
        if (zero_tail_bytes) begin
          int first;
          first = 8;
          for (int b = 7; b >= 0; b--) if (got[8*b +: 8] != want[8*b +: 8]) first = b;
          for (int b = first; b < 8; b++) if (got[8*b +: 8] != 8'h00) return 0;
          continue;
        end
      end
      if (tail && got[63:0] !== 64'h0) return 0;
    end
    return 1;
  endfunction

  function automatic string describe_item(input int slot, input int lane, input int tensor, input int item);
    int start;
    int length;
    if (item >= u_sink.item_total[lane]) return "nothing more was delivered";
    start = u_sink.item_start[lane][item];
    length = u_sink.item_length[lane][item];
    if (tensor >= expected_tensors(slot, lane)) return $sformatf("item of %0d words beyond the case", length);
    for (int i = 0; i < length && i < expected_length(slot, lane, tensor); i++) begin
      if (u_sink.words[lane][start + i] !== expected_word(slot, lane, tensor, i)) begin
        return {$sformatf("item of %0d words (expected %0d, %s), ", length, expected_length(slot, lane, tensor),
                          u_sink.item_complete[lane][item] ? "complete" : "cut"),
                $sformatf("first difference at word %0d: got %019h, expected %019h", i,
                          u_sink.words[lane][start + i], expected_word(slot, lane, tensor, i))};
      end
    end
    return $sformatf("item of %0d words (expected %0d, %s), equal as far as it goes", length,
                     expected_length(slot, lane, tensor), u_sink.item_complete[lane][item] ? "complete" : "cut");
  endfunction

  bit verbose = 1'b0;

  // A BIST shortfall cuts the tensor at a pixel, and an overflow at a word
  bit zero_tail_bytes = 1'b0;

  task automatic show_item(input int slot, input int lane, input int tensor, input int item);
    int start;
    start = u_sink.item_start[lane][item];
    $display("  lane %0d item %0d delivered from cycle %0d to %0d", lane, item,
             u_sink.item_first_edge[lane][item] - stream_start_edge,
             u_sink.item_last_edge[lane][item] - stream_start_edge);
    for (int i = 0; i < u_sink.item_length[lane][item] && i < expected_length(slot, lane, tensor); i++) begin
      $display("  word %3d got %019h expected %019h%s", i, u_sink.words[lane][start + i],
               expected_word(slot, lane, tensor, i),
               u_sink.words[lane][start + i] === expected_word(slot, lane, tensor, i) ? "" : " differs");
    end
  endtask

  task automatic check_plan(input string what);
    int    item;
    int    items;
    bit    have;
    bit    ok;
    bit    failed;
    bit    zeroed;
    int    slot;
    int    case_tensor;
    string outcome;
    for (int lane = 0; lane < LANES; lane++) begin
      item = 0;
      items = u_sink.item_total[lane];
      plan_cuts[lane] = 0;
      plan_missing[lane] = 0;
      failed = 1'b0;
      outcome = "";
      for (int tensor = 0; tensor < plan_total[lane] && !failed; tensor++) begin
        slot = plan_slot[lane][tensor];
        case_tensor = tensor % (expected_tensors(slot, lane) > 0 ? expected_tensors(slot, lane) : 1);
        have = item < items;
        ok = 1'b1;
        case (plan_kind[lane][tensor])
          EXPECT_NONE: outcome = {outcome, "-"};
          EXPECT_EXACT: begin
            ok = have && item_matches(slot, lane, case_tensor, item, 1'b0, 1'b0, zeroed);
            outcome = {outcome, "E"};
          end
          EXPECT_EXACT_OR_NONE: begin
            ok = have && item_matches(slot, lane, case_tensor, item, 1'b0, 1'b0, zeroed);
            outcome = {outcome, ok ? "E" : "-"};
            if (!ok) plan_missing[lane]++;
          end
          EXPECT_ANY_CUT: begin
            ok = have && item_matches(slot, lane, case_tensor, item, 1'b1, 1'b0, zeroed);
            outcome = {outcome, !ok ? "-" : u_sink.item_complete[lane][item] ? "E" : "C"};
            if (!ok) plan_missing[lane]++;
          end
          EXPECT_A_OR_B: begin
            ok = have && item_matches(0, lane, case_tensor, item, 1'b0, 1'b0, zeroed);
            outcome = {outcome, "A"};
            if (!ok) begin
              ok = have && item_matches(1, lane, case_tensor, item, 1'b0, 1'b0, zeroed);
              outcome[outcome.len() - 1] = "B";
            end
          end
          EXPECT_ZERO_TAIL, EXPECT_ZERO_TAIL_OR_NONE: begin
            ok = have && item_matches(slot, lane, case_tensor, item, 1'b0, 1'b1, zeroed);
            outcome = {outcome, !ok ? "-" : zeroed ? "Z" : "E"};
            if (ok && zeroed) plan_cuts[lane]++;
            if (!ok) plan_missing[lane]++;
          end
        endcase

        // Expectations that allow nothing consume no item when they see none
        if (ok && plan_kind[lane][tensor] != EXPECT_NONE) begin
          item++;
        end else if (!ok && (plan_kind[lane][tensor] == EXPECT_EXACT || plan_kind[lane][tensor] == EXPECT_A_OR_B ||
                             plan_kind[lane][tensor] == EXPECT_ZERO_TAIL)) begin
          error($sformatf("%s: lane %0d tensor %0d is not %s of %s: %s", what, lane, tensor,
                          plan_kind[lane][tensor].name(), case_name[slot],
                          describe_item(slot, lane, case_tensor, item)));
          if (verbose && have) show_item(slot, lane, case_tensor, item);
          failed = 1'b1;
        end
      end
      plan_failed[lane] = failed;
      if (!failed && item < items) begin
        error($sformatf("%s: lane %0d delivered %0d tensors or parts, the plan allows %0d", what, lane, items, item));
        if (verbose) show_item(0, lane, 0, item);
      end
      if (verbose) $display("  %s: lane %0d %s", what, lane, outcome);
    end
  endtask

  // Expectation of a frame around one core reset pulse, seen low from edge first_low to
  // first_high - 1. A frame that ended well before it is exact, one that started before the
  // port was blocked may be cut, and a later one is exact when its first beat was accepted.
  function automatic expectation_t core_reset_expectation(input int frame, input int frames, input longint first_low,
                                                          input longint first_high);
    longint next_start;
    next_start = (frame + 1 < frames) ? frame_edge(frame + 1) : stream_start_edge + longint'(played_lines);
    if (next_start + 200 < first_low) return EXPECT_EXACT;
    if (frame_edge(frame) < first_low + 3) return EXPECT_ANY_CUT;
    if (line_accepted[frame_start_line(frame)] && frame_edge(frame) > first_high) return EXPECT_EXACT;
    return EXPECT_NONE;
  endfunction

  task automatic run_workload();
    real figure;
    load_case(0, "workload");
    begin_pass(0, meta_policy(0));
    u_sink.check_rate = 1'b1;
    align_stream(0);
    $display("FIGURE workload_start_ns %0.1f", real'(core_edge) * period_ns);
    play(0, 1, 0);
    $display("FIGURE workload_end_ns %0.1f", real'(core_edge) * period_ns);
    figure = (valid_cycles > 0) ? 2.0 * real'(accepted_beats) / real'(valid_cycles) : 0.0;
    $display("FIGURE input_pixels_per_cycle %0.4f", figure);
    if (accepted_beats != valid_cycles) error("the ISP stream was stalled");
    drain(0);
    check_case(0);
    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d: %0d bytes, peak excess over 1.5 bytes a cycle %0d bytes", lane,
               u_sink.rate_bytes[lane], u_sink.rate_excess[lane] / 2);
    end
  endtask

  // Back-to-back frames give one tensor per frame in every lane that stays enabled
  task automatic run_backtoback();
    bit enabled [LANES];
    run_case("backtoback", 1);
    for (int lane = 0; lane < LANES; lane++) enabled[lane] = 1'b0;
    for (int i = 0; i < write_count[0]; i++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (write_address(0, i) == lane_address(lane, CONTROL)) begin
          enabled[lane] = (write_cycle(0, i) == 0) && write_data(0, i)[0];
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (enabled[lane] && u_sink.tensor_count(lane) != frame_line.size()) begin
        error($sformatf("lane %0d delivered %0d tensors for %0d frames", lane, u_sink.tensor_count(lane),
                        frame_line.size()));
      end
    end
  endtask

  // Settings switch around a frame start

  // Finds a register of the lane whose value differs between the two cases
  function automatic int differing_write(input int lane);
    for (int i = 0; i < write_count[0]; i++) begin
      for (int j = 0; j < write_count[1]; j++) begin
        if (write_address(0, i) == write_address(1, j) && write_address(0, i) != lane_address(lane, UPDATE) &&
            write_address(0, i) != lane_address(lane, CONTROL) &&
            write_address(0, i) >= lane_address(lane, 12'h0) && write_address(0, i) < lane_address(lane, UPDATE) &&
            write_data(0, i) != write_data(1, j)) return i;
      end
    end
    return -1;
  endfunction

  task automatic update_switch_pass(input int probe, input int offset, input int switch_frame);
    longint target;
    longint latency;
    int     frames;
    int     change;
    frames = switch_frame + 3;

    begin_pass(0, 0);
    for (int i = 0; i < write_count[1]; i++) begin
      if ((write_address(1, i) & 12'h0FF) != UPDATE) write_register(write_address(1, i), write_data(1, i));
    end

    // The probe update is taken on the fabric edge at the frame start edge plus offset
    align_stream((frame_line[switch_frame] + offset + 1) % 2);
    target = frame_edge(switch_frame) + longint'(offset);
    fork
      play(0, 1, frame_start_line(frames));
      begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane != probe) begin
            wait_edge(frame_edge(switch_frame) - 300 + 40 * lane);
            write_register(lane_address(lane, UPDATE), 32'h1);
          end
        end
        latency = u_axil.write_accept_edge - u_axil.write_present_edge;
        wait_edge(target - latency - 3);
        write_register(lane_address(probe, UPDATE), 32'h1);
        if (u_axil.write_accept_edge != target) begin
          $display("note: update of lane %0d taken at frame start %0d, aimed at %0d", probe,
                   u_axil.write_accept_edge - frame_edge(switch_frame), offset);
        end

        // A staging change without update must not reach any later tensor
        wait_edge(frame_edge(switch_frame + 1) + 200);
        for (int lane = 0; lane < LANES; lane++) begin
          change = differing_write(lane);
          if (change >= 0) write_register(write_address(0, change), write_data(0, change));
        end
      end
    join
    wait_cycles(600);

    plan_clear();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int frame = 0; frame < frames; frame++) begin
        if (frame < switch_frame) plan_add(lane, EXPECT_EXACT, 0);
        else if (frame == switch_frame && lane == probe) plan_add(lane, EXPECT_A_OR_B, 0);
        else plan_add(lane, EXPECT_EXACT, 1);
      end
    end
    check_plan($sformatf("update of lane %0d at frame start %0d", probe, offset));
    for (int lane = 0; lane < LANES; lane++) begin
      expect_register(lane_address(lane, UPDATE), 32'h0, "update pending after the switch");
    end
  endtask

  task automatic run_update();
    run_case("update", 0);
    run_case("first", 0);

    load_case(0, "pair_a");
    load_case(1, "pair_b");
    if (!one_tensor_per_frame(0) || !one_tensor_per_frame(1) || frame_line.size() < 4) begin
      error("pair cases must give one tensor per frame in every lane, over at least 4 frames");
      return;
    end
    for (int offset = -4; offset <= 5; offset++) begin
      update_switch_pass((offset + 4) % LANES, offset, 1);
    end
  endtask

  // Resets

  // Fabric rising edges are the odd core edges
  function automatic longint first_fabric_edge_after(input longint edge_number);
    return (edge_number % 2 == 0) ? edge_number + 1 : edge_number + 2;
  endfunction

  task automatic check_settings(input int slot, input string what);
    for (int i = 0; i < write_count[slot]; i++) begin
      if (is_settings_offset(write_address(slot, i) & 12'h0FF) && write_address(slot, i) >= 12'h100) begin
        expect_register(write_address(slot, i), settings_readback(write_address(slot, i) & 12'h0FF,
                        write_data(slot, i)), what);
      end
    end
  endtask

  task automatic check_defaults(input string what);
    for (int lane = 0; lane < LANES; lane++) begin
      for (logic [11:0] offset = CONTROL; offset <= SHIFT; offset += 4) begin
        expect_register(lane_address(lane, offset), settings_default(offset), what);
      end
    end
  endtask

  task automatic plan_core_reset(input int frames, input longint first_low, input longint first_high);
    plan_clear();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int frame = 0; frame < frames; frame++) begin
        plan_add(lane, core_reset_expectation(frame, frames, first_low, first_high), 0);
      end
    end
  endtask

  // Fabric reset: tensors started before it finish, and frames after it find the lanes disabled
  task automatic plan_fabric_reset(input int frames, input longint first_low);
    plan_clear();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int frame = 0; frame < frames; frame++) begin
        if (frame_edge(frame) < first_low - 4) plan_add(lane, EXPECT_EXACT, 0);
        else if (frame_edge(frame) < first_low + 40) plan_add(lane, EXPECT_EXACT_OR_NONE, 0);
        else plan_add(lane, EXPECT_NONE, 0);
      end
    end
  endtask

  task automatic check_tensor_counters(input string what);
    logic [31:0] status;
    logic [31:0] tensors;
    for (int lane = 0; lane < LANES; lane++) begin
      read_status(lane, status, tensors);
      if (status[STATUS_BUSY]) error($sformatf("%s: lane %0d still busy", what, lane));
      if (status[STATUS_PENDING]) error($sformatf("%s: lane %0d update still pending", what, lane));
      if (tensors != 32'(u_sink.tensors_since_reset(lane))) begin
        error($sformatf("%s: lane %0d TENSORS %0d, but %0d tensors were delivered since the core reset", what,
                        lane, tensors, u_sink.tensors_since_reset(lane)));
      end
    end
  endtask

  // Core reset alone in the middle of frame 1, then an ISP beat and a read right after it
  task automatic reset_core_mid_traffic();
    longint first_low;
    logic [31:0] status;
    logic [31:0] tensors;
    begin_pass(0, 0);
    align_stream(0);
    first_low = frame_edge(1) + 300;
    fork
      play(0, 1, 0);
      begin
        reset_pulse(1'b1, 1'b0, first_low, 4);
        read_register(lane_address(0, STATUS), status);
        wait_cycles(8);
        for (int lane = 0; lane < LANES; lane++) begin
          read_status(lane, status, tensors);
          if ((status & STATUS_STICKY) != 0 || tensors != 0) begin
            error($sformatf("lane %0d STATUS %08h TENSORS %0d after a core reset", lane, status, tensors));
          end
        end
        check_settings(0, "settings kept over a core reset");
      end
    join
    wait_cycles(1000);
    plan_core_reset(frame_line.size(), first_low, first_low + 4);
    check_plan("core reset in mid-traffic");
    check_tensor_counters("core reset in mid-traffic");
  endtask

  // Fabric reset alone in the middle of frame 1, with a write and a read right after it
  task automatic reset_fabric_mid_traffic();
    longint first_low;
    logic [31:0] data;
    begin_pass(0, 0);
    align_stream(0);
    first_low = frame_edge(1) + 300;
    fork
      play(0, 1, 0);
      begin
        fork
          reset_pulse(1'b0, 1'b1, first_low, 8);
          begin
            wait_edge(first_fabric_edge_after(first_low - 1 + 8) - 3);
            fork
              write_register(lane_address(0, CROP), 32'h0123_0456);
              begin
                read_register(lane_address(LANES - 1, RATIO), data);
                if (data != settings_default(RATIO)) begin
                  error($sformatf("RATIO reads %08h right after a fabric reset", data));
                end
              end
            join
          end
        join
        expect_register(lane_address(0, CROP), 32'h0123_0456, "write right after a fabric reset");
        write_register(lane_address(0, CROP), 32'h0);
        check_defaults("defaults after a fabric reset");
        expect_register(ADDRESS_ID, ID_VALUE, "ID after a fabric reset");
      end
    join
    wait_cycles(1000);
    plan_fabric_reset(frame_line.size(), first_low);
    check_plan("fabric reset in mid-traffic");
    check_tensor_counters("fabric reset in mid-traffic");
  endtask

  // Both resets at their minimum length at a random point, then the settings again
  task automatic reset_both_busy(input int point);
    logic [31:0] status;
    logic [31:0] tensors;
    longint first_low;
    longint update_edge [LANES];
    int     frames;
    begin_pass(0, 0);
    align_stream(0);
    frames = 2 * frame_line.size();
    first_low = frame_edge(1) + longint'(point);
    fork
      play(0, 2, 0);
      begin
        fork
          reset_pulse(1'b1, 1'b1, first_low, 8);
          begin
            wait_edge(first_fabric_edge_after(first_low - 1 + 8) - 3);
            expect_register(lane_address(LANES - 1, OUTPUT), settings_default(OUTPUT), "defaults after both resets");
          end
        join
        for (int lane = 0; lane < LANES; lane++) begin
          read_status(lane, status, tensors);
          if ((status & STATUS_STICKY) != 0 || status[STATUS_BUSY] || tensors != 0) begin
            error($sformatf("lane %0d STATUS %08h TENSORS %0d after both resets", lane, status, tensors));
          end
        end
        for (int i = 0; i < write_count[0]; i++) begin
          write_register(write_address(0, i), write_data(0, i));
          if ((write_address(0, i) & 12'h0FF) == UPDATE) begin
            update_edge[int'(write_address(0, i)) / 256 - 1] = u_axil.write_accept_edge;
          end
        end
      end
    join
    wait_cycles(1000);

    plan_clear();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int frame = 0; frame < frames; frame++) begin
        expectation_t kind;
        kind = core_reset_expectation(frame, frames, first_low, first_low + 8);
        if (frame_edge(frame) > first_low) begin
          if (frame_edge(frame) < update_edge[lane] - 8) kind = EXPECT_NONE;
          else if (frame_edge(frame) < update_edge[lane] + 8) kind = EXPECT_EXACT_OR_NONE;
        end
        plan_add(lane, kind, 0);
      end
    end
    check_plan($sformatf("both resets at frame 1 %0d", point));
    check_tensor_counters("both resets");
  endtask

  // Reset edges in each core cycle around the start of frame 1. Passes with a core reset
  // start from a core reset alone, since the settings stay.
  task automatic reset_at_frame_start(input int kind, input int offset);
    longint first_low;
    longint first_high;
    int     frames;
    int     switch_frame;
    switch_frame = 1;
    frames = switch_frame + 2;
    if (kind == 2) begin_pass(0, 0);
    else restart_core((offset + 4) % 2);
    align_stream((frame_line[switch_frame] + offset + 1) % 2);
    case (kind)
      0: begin
        first_low = frame_edge(switch_frame) + longint'(offset);
        first_high = first_low + 4;
      end
      1: begin
        first_high = frame_edge(switch_frame) + longint'(offset);
        first_low = first_high - 4;
      end
      default: begin
        first_low = frame_edge(switch_frame) + longint'(offset);
        first_high = first_low + 8;
      end
    endcase
    fork
      play(0, 1, frame_start_line(frames));
      reset_pulse(kind < 2, kind == 2, first_low, int'(first_high - first_low));
    join
    wait_cycles(400);
    if (kind < 2) plan_core_reset(frames, first_low, first_high);
    else plan_fabric_reset(frames, first_low);
    if (kind == 0) check_plan($sformatf("core reset assertion at frame start %0d", offset));
    else if (kind == 1) check_plan($sformatf("core reset release at frame start %0d", offset));
    else check_plan($sformatf("fabric reset assertion at frame start %0d", offset));
  endtask

  // Setting of a lane as the case's writes before the stream leave it
  function automatic logic [31:0] case_setting(input int slot, input int lane, input logic [11:0] offset);
    logic [31:0] value;
    value = settings_default(offset);
    for (int i = 0; i < write_count[slot]; i++) begin
      if (write_cycle(slot, i) == 0 && write_address(slot, i) == lane_address(lane, offset)) begin
        value = settings_readback(offset, write_data(slot, i));
      end
    end
    return value;
  endfunction

  // Whether a window line of the lane completes a prescaled row that gives an output row
  function automatic bit output_line(input int slot, input int lane, input int line);
    logic [31:0] crop;
    logic [31:0] ratio;
    logic [31:0] source;
    logic [31:0] size;
    longint      y;
    int          row;
    int          vratio;
    crop = case_setting(slot, lane, CROP);
    ratio = case_setting(slot, lane, RATIO);
    source = case_setting(slot, lane, SOURCE);
    size = case_setting(slot, lane, OUTPUT);
    vratio = int'(ratio[12:8]);
    for (int j = 0; j < int'(size[27:16]); j++) begin
      y = longint'(case_setting(slot, lane, Y_INIT)) + longint'(j) * longint'(case_setting(slot, lane, Y_STEP));
      row = int'(y >> 12) + int'(((y >> 8) & 15) != 0);
      if (row < int'(source[27:16]) && int'(crop[27:16]) + (row + 1) * vratio - 1 == line) return 1;
    end
    return 0;
  endfunction

  // Stream line of a beat of a frame, or -1 if the frame is shorter
  function automatic int beat_line(input int frame, input int line, input int beat);
    int lines;
    int beats;
    lines = 0;
    beats = 0;
    for (int i = frame_line[frame]; i < stream_length; i++) begin
      if (stream_lines[i][50]) begin
        if (lines == line && beats == beat) return i;
        beats++;
        if (stream_lines[i][48]) begin
          lines++;
          beats = 0;
        end
      end
    end
    return -1;
  endfunction

  // A core reset swept over consecutive cycles, one reset every spacing frames. A valid left
  // over from a reset would make a word before the next frame or spoil its tensor.
  longint quiet_start = 0;
  longint quiet_end = 0;

  always @(negedge clk_core) begin
    if (core_edge + 1 >= quiet_start && core_edge + 1 <= quiet_end && m_axis_tvalid) begin
      error($sformatf("m_axis word of lane %0d after a core reset, before the next frame start", m_axis_tdest));
    end
  end

  task automatic reset_sweep_pass(input int line, input int beat, input int points, input int spacing,
                                  input string what);
    int     offset;
    int     frame;
    int     frames;
    longint first_low [$];
    frames = spacing * (points - 1) + 3;
    begin_pass(0, 0);
    align_stream(0);
    for (int point = 0; point < points; point++) begin
      frame = (spacing * point + 1) % frame_line.size();
      offset = beat_line(frame, line, beat);
      if (offset < 0) begin
        error($sformatf("frame %0d of pair_a has no beat %0d in line %0d", frame, beat, line));
        return;
      end
      offset = offset - frame_line[frame] + point;
      first_low.push_back(frame_edge(spacing * point + 1) + longint'(offset));
    end
    fork
      play(0, (frames + frame_line.size() - 1) / frame_line.size(), frame_start_line(frames));
      for (int point = 0; point < points; point++) begin
        wait_edge(first_low[point] - 2);
        quiet_start = first_low[point] + 3;
        quiet_end = frame_edge(spacing * point + 2);
        reset_pulse(1'b1, 1'b0, first_low[point], 4);
      end
    join
    wait_cycles(1000);
    quiet_end = 0;

    plan_clear();
    for (int lane = 0; lane < LANES; lane++) begin
      for (frame = 0; frame < frames; frame++) begin
        expectation_t kind;
        kind = EXPECT_EXACT;
        foreach (first_low[point]) begin
          expectation_t around;
          around = core_reset_expectation(frame, frames, first_low[point], first_low[point] + 4);
          if (around != EXPECT_EXACT) kind = around;
        end
        plan_add(lane, kind, 0);
      end
    end
    check_plan(what);
    check_tensor_counters(what);
  endtask

  // Last beat of a window column
  function automatic int column_end_beat(input int lane, input int column);
    logic [31:0] crop;
    logic [31:0] ratio;
    crop = case_setting(0, lane, CROP);
    ratio = case_setting(0, lane, RATIO);
    return (int'(crop[11:0]) + (column + 1) * int'(ratio[4:0]) - 1) / 2;
  endfunction

  // Sweep in the middle of a line where every lane makes an output row
  task automatic reset_sweep_rows(input int points);
    int line;
    int first_beat;
    int last_beat;
    int beat;
    logic [31:0] source;
    line = -1;
    for (int candidate = 0; candidate < 2048 && line < 0; candidate++) begin
      line = candidate;
      for (int lane = 0; lane < LANES; lane++) if (!output_line(0, lane, candidate)) line = -1;
    end
    if (line < 0) begin
      error("case pair_a has no line with an output row in every lane");
      return;
    end
    first_beat = 0;
    last_beat = 1 << 20;
    for (int lane = 0; lane < LANES; lane++) begin
      source = case_setting(0, lane, SOURCE);
      beat = column_end_beat(lane, 0);
      if (beat > first_beat) first_beat = beat;
      beat = column_end_beat(lane, int'(source[8:0]) - 1);
      if (beat < last_beat) last_beat = beat;
    end
    if (last_beat - first_beat < points) begin
      error("the output rows of pair_a are too short for the core reset sweep");
      return;
    end
    reset_sweep_pass(line, (first_beat + last_beat) / 2 - points / 2, points, 2,
                     $sformatf("core resets in the middle of line %0d", line));
  endtask

  // Sweep across the first pixel of the lane's first output row, from the end of the window
  // column that completes it. These resets come early in a frame, where the previous tensor
  // may still count as draining, so we space them three frames apart to keep the frame after
  // each reset an exact one.
  task automatic reset_sweep_first_pixel(input int lane, input int points);
    logic [31:0] source;
    logic [31:0] x_init;
    int          line;
    int          column;
    line = -1;
    for (int candidate = 0; candidate < 2048 && line < 0; candidate++) begin
      if (output_line(0, lane, candidate)) line = candidate;
    end
    x_init = case_setting(0, lane, X_INIT);
    source = case_setting(0, lane, SOURCE);
    column = int'(x_init >> 12) + int'(x_init[11:8] != 0);
    if (line < 0 || column >= int'(source[8:0])) begin
      error($sformatf("lane %0d of pair_a has no first pixel", lane));
      return;
    end
    reset_sweep_pass(line, column_end_beat(lane, column), points, 3,
                     $sformatf("core resets at the first pixel of lane %0d", lane));
  endtask

  // A core reset with a DMA word waiting and an ISP beat offered in every cycle, then a fabric
  // reset with a write and a read raised after its first edge, readies high. Edge n is the first
  // to see the reset low. Every port must be shut from edge n+2, with the logic behind it (the
  // window checks), so no transfer is taken there and lost, and the access waits for the end of
  // the reset and is answered (interface, Resets).
  task automatic reset_ports_closed();
    longint first_low;
    logic [31:0] data;
    begin_pass(0, 0);
    align_stream(0);
    first_low = frame_edge(1) + 300;
    fork
      play(0, 1, 0);
      begin
        wait_edge(first_low - 24);
        u_sink.stall = 1'b1;
        wait_edge(first_low - 1);
        if (!m_axis_tvalid) error("reset with a word waiting: no DMA word waits at the reset");
        if (!s_axis_tvalid) error("reset with a word waiting: no ISP beat is offered at the reset");
        wait_edge(first_low + 1);
        u_sink.stall = 1'b0;
      end
      reset_pulse(1'b1, 1'b0, first_low, 4);
    join
    wait_cycles(1000);
    plan_core_reset(frame_line.size(), first_low, first_low + 4);
    check_plan("core reset with a word waiting");

    first_low = first_fabric_edge_after(core_edge + 8);
    fork
      reset_pulse(1'b0, 1'b1, first_low, 8);
      begin
        wait_edge(first_low + 2);
        fork
          write_register(lane_address(0, CROP), 32'h0042_0024);
          begin
            read_register(lane_address(LANES - 1, RATIO), data);
            if (data != settings_default(RATIO)) begin
              error($sformatf("read raised in a fabric reset: RATIO reads %08h", data));
            end
          end
        join
      end
    join
    expect_register(lane_address(0, CROP), 32'h0042_0024, "write raised in a fabric reset");
  endtask

  // UPDATE[0] and STATUS[17] read 1 from every reset until the next frame start copies the
  // pending bank, whether an odd or an even number of updates came before the reset (interface,
  // Resets and Registers)
  task automatic expect_pending_level(input bit pending, input string what);
    logic [31:0] status;
    for (int lane = 0; lane < LANES; lane++) begin
      expect_register(lane_address(lane, UPDATE), 32'(pending), $sformatf("%s: UPDATE", what));
      read_register(lane_address(lane, STATUS), status);
      if (status[STATUS_PENDING] != pending) begin
        error($sformatf("%s: lane %0d STATUS %08h, update pending should be %0d", what, lane, status, pending));
      end
    end
  endtask

  task automatic copy_at_frame_start();
    align_stream(0);
    play(0, 1, frame_line[1]);
    wait_cycles(2000);
  endtask

  task automatic reset_pending_level();
    begin_pass(0, 0);
    expect_pending_level(1'b1, "after both resets");
    copy_at_frame_start();
    expect_pending_level(1'b0, "after the copy");
    for (int kind = 0; kind < 2; kind++) begin
      for (int updates = 1; updates <= 2; updates++) begin
        string what;
        if (kind == 0) what = $sformatf("core reset after %0d updates", updates);
        else what = $sformatf("fabric reset after %0d updates", updates);
        for (int i = 0; i < updates; i++) write_register(lane_address(0, UPDATE), 32'h1);
        expect_register(lane_address(0, UPDATE), 32'h1, {what, ", before it: UPDATE"});
        reset_pulse(kind == 0, kind == 1, core_edge + 4, kind == 0 ? 4 : 8);
        wait_cycles(10);
        expect_pending_level(1'b1, what);
        copy_at_frame_start();
        expect_pending_level(1'b0, {what, ", after the copy"});
        if (kind == 1) apply_initial_writes(0);
      end
    end
  endtask

  task automatic run_resets();
    logic [31:0] random;
    load_case(0, "pair_a");
    if (!one_tensor_per_frame(0) || frame_line.size() < 4) begin
      error("case pair_a must give one tensor per frame in every lane, over at least 4 frames");
      return;
    end
    reset_core_mid_traffic();
    reset_sweep_rows(12);
    for (int lane = 0; lane < LANES; lane++) reset_sweep_first_pixel(lane, 20);
    reset_fabric_mid_traffic();
    reset_ports_closed();
    reset_pending_level();
    random = 32'h2545_F491;
    for (int i = 0; i < 2; i++) begin
      random = random ^ (random << 13);
      random = random ^ (random >> 17);
      random = random ^ (random << 5);
      reset_both_busy(int'(random % 32'(frame_line[1])));
    end
    for (int kind = 2; kind >= 0; kind--) begin
      if (kind == 1) begin_pass(0, 0);
      for (int offset = -4; offset <= 3; offset++) reset_at_frame_start(kind, offset);
    end
  endtask

  // Frames back to back whose windows end on their last line with a row still owed. The padding
  // of that row is owed at the next frame start, so every second frame is skipped. Scale 0
  // makes every byte 0.
  task automatic run_beyond_back_to_back();
    localparam int FRAMES = 8;
    localparam int LINES = 8;
    localparam int BEATS = 16;
    localparam int WIDTH = 4;
    localparam int WORDS = (WIDTH * (LINES + 1) * 3 + 7) / 8;
    logic [31:0]  status;
    logic [31:0]  tensors;
    tensor_word_t word;
    int           start;
    int           line;
    begin_pass(-1, 0);
    write_register(lane_address(0, RATIO), 32'h0000_0104);
    write_register(lane_address(0, SOURCE), 32'((LINES << 16) | (2 * BEATS / 4)));
    write_register(lane_address(0, OUTPUT), 32'(((LINES + 1) << 16) | WIDTH));
    write_register(lane_address(0, SCALE), 32'h0);
    write_register(lane_address(0, CONTROL), 32'h1);
    write_register(lane_address(0, UPDATE), 32'h1);

    case_name[0] = "beyond back to back";
    write_count[0] = 0;
    stream_length = FRAMES * LINES * BEATS;
    frame_line.delete();
    line = 0;
    for (int frame = 0; frame < FRAMES; frame++) begin
      frame_line.push_back(line);
      for (int i = 0; i < LINES * BEATS; i++) begin
        stream_lines[line] = {1'b1, i == 0, i % BEATS == BEATS - 1, 48'(line * 32'h0001_0203)};
        line++;
      end
    end
    align_stream(0);
    play(0, 1, 0);
    wait_cycles(2000);

    if (u_sink.item_total[0] != FRAMES / 2 || u_sink.word_total[LANES - 1] != 0) begin
      error($sformatf("%s: lane 0 delivered %0d tensors, lane %0d %0d words, expected %0d tensors in lane 0 only",
                      case_name[0], u_sink.item_total[0], LANES - 1, u_sink.word_total[LANES - 1], FRAMES / 2));
    end
    for (int item = 0; item < u_sink.item_total[0] && item < FRAMES / 2; item++) begin
      start = u_sink.item_start[0][item];
      if (u_sink.item_length[0][item] != WORDS || !u_sink.item_complete[0][item] ||
          u_sink.item_first_edge[0][item] < frame_edge(2 * item) ||
          u_sink.item_first_edge[0][item] > frame_edge(2 * item + 1)) begin
        error($sformatf("%s: lane 0 tensor %0d of %0d words from cycle %0d, expected %0d words in frame %0d",
                        case_name[0], item, u_sink.item_length[0][item],
                        u_sink.item_first_edge[0][item] - stream_start_edge, WORDS, 2 * item));
      end
      for (int i = 0; i < u_sink.item_length[0][item]; i++) begin
        word = u_sink.words[0][start + i];
        if (word[63:0] != 64'h0 || word[72] != (i == WORDS - 1)) begin
          error($sformatf("%s: lane 0 tensor %0d word %0d is %019h", case_name[0], item, i, word));
          break;
        end
      end
    end
    read_status(0, status, tensors);
    if ((status & STATUS_STICKY) != ((1 << STATUS_DONE) | (1 << STATUS_BEYOND) | (1 << STATUS_SKIPPED)) ||
        tensors != FRAMES / 2) begin
      error($sformatf("%s: lane 0 STATUS %08h TENSORS %0d", case_name[0], status, tensors));
    end
  endtask

  // Status

  task automatic run_status_clear();
    logic [31:0] status;
    logic [31:0] tensors;
    logic [31:0] sticky;
    logic [31:0] lowest;
    bit          okay;
    run_case("shortfall", 0);
    for (int lane = 0; lane < LANES; lane++) begin
      sticky = meta_sticky(0, lane);
      lowest = sticky & (~sticky + 1);
      u_axil.write(lane_address(lane, STATUS), 32'h0, 4'hF, okay);
      u_axil.write(lane_address(lane, STATUS), 32'hFFFF_FFFF, 4'h0, okay);
      u_axil.write(lane_address(lane, TENSORS), 32'h0, 4'hF, okay);
      read_status(lane, status, tensors);
      if ((status & STATUS_STICKY) != sticky) begin
        error($sformatf("lane %0d STATUS %02h after writes of zero", lane, status));
      end
      if (tensors != 32'(meta_tensors(0, lane))) error($sformatf("lane %0d TENSORS changed by a write", lane));
      write_register(lane_address(lane, STATUS), lowest);
      read_status(lane, status, tensors);
      if ((status & STATUS_STICKY) != (sticky & ~lowest)) begin
        error($sformatf("lane %0d STATUS %02h after clearing %02h of %02h", lane, status & STATUS_STICKY, lowest,
                        sticky));
      end
      write_register(lane_address(lane, STATUS), 32'hFFFF_FFFF);
      read_status(lane, status, tensors);
      if ((status & STATUS_STICKY) != 0) error($sformatf("lane %0d STATUS %02h after clearing all", lane, status));
      if (tensors != 32'(meta_tensors(0, lane))) error($sformatf("lane %0d TENSORS changed by a clear", lane));
    end
  endtask

  // One clear of lane 0's done bit against the done event of its frame 0 tensor, with a
  // TENSORS read two fabric cycles before the clear and one two fabric cycles after it
  longint status_delivery [4] = '{0, 0, 0, 0};
  longint status_write_latency = 0;
  longint status_read_latency = 0;

  task automatic status_clear_pass(input int phase, input bit calibrate, input longint offset,
                                   output longint accept, output bit done, output bit early_seen,
                                   output bit late_seen);
    logic [31:0] status;
    logic [31:0] tensors;
    logic [31:0] early;
    logic [31:0] late;
    longint      target;
    longint      early_accept;
    longint      late_accept;
    bit          okay;
    restart_core(phase / 2);
    align_stream(phase % 2);
    accept = 0;
    done = 1'b0;
    early_seen = 1'b0;
    late_seen = 1'b1;
    target = stream_start_edge + status_delivery[phase] + offset;
    if (target % 2 == 0) target++;
    fork
      play(0, 1, frame_start_line(2));
      if (!calibrate) begin
        fork
          begin
            wait_edge(target - 4 - status_read_latency - 3);
            u_axil.read(lane_address(0, TENSORS), early, okay);
            early_accept = u_axil.read_accept_edge;
          end
          begin
            wait_edge(target - status_write_latency - 3);
            u_axil.write(lane_address(0, STATUS), 32'h1, 4'hF, okay);
            accept = u_axil.write_accept_edge;
          end
          begin
            wait_edge(target + 4 - status_read_latency - 3);
            u_axil.read(lane_address(0, TENSORS), late, okay);
            late_accept = u_axil.read_accept_edge;
          end
        join
        wait_edge(accept + 60);
        read_status(0, status, tensors);
        done = status[STATUS_DONE];

        // A read shows every event at least two fabric cycles older than its acceptance
        early_seen = (early == 1) && early_accept + 1 < accept;
        late_seen = (late == 1) || late_accept - 4 < accept;
      end
    join
    wait_cycles(300);
    read_status(0, status, tensors);
    if (!status[STATUS_DONE]) error("done of a later tensor not reported after a clear");
    if (tensors != 32'(u_sink.tensors_since_reset(0))) error("TENSORS differs from the tensors delivered");
    if (calibrate) begin
      status_write_latency = u_axil.write_accept_edge - u_axil.write_present_edge;
      status_read_latency = u_axil.read_accept_edge - u_axil.read_present_edge;
    end
  endtask

  task automatic run_status();
    longint accept;
    longint delivery;
    bit     done;
    bit     early_seen;
    bit     late_seen;
    bit     previous;
    run_status_clear();

    load_case(0, "pair_a");
    begin_pass(0, 0);
    // Phases combine the parities of the core reset release and of the stream start
    for (int phase = 0; phase < 4; phase++) begin
      status_clear_pass(phase, 1'b1, 0, accept, done, early_seen, late_seen);
      if (u_sink.item_total[0] == 0) begin
        error("lane 0 delivered no tensor");
        return;
      end
      status_delivery[phase] = u_sink.item_last_edge[0][0] - stream_start_edge;
      previous = 1'b1;
      for (longint offset = -12; offset <= 4; offset += 2) begin
        status_clear_pass(phase, 1'b0, offset, accept, done, early_seen, late_seen);
        if (u_sink.item_total[0] == 0) begin
          error("lane 0 delivered no tensor");
          return;
        end
        delivery = u_sink.item_last_edge[0][0] - stream_start_edge;
        accept -= stream_start_edge;
        if (delivery != status_delivery[phase]) error("the done event moved between passes");
        if (accept >= delivery && done) begin
          error($sformatf("clear at %0d after the delivery at %0d left done set", accept, delivery));
        end
        if (early_seen && done) error($sformatf("clear at %0d after TENSORS showed the event left done set", accept));
        if (!late_seen && !done) error($sformatf("clear at %0d removed an event that came after it", accept));
        if (done && !previous) begin
          error($sformatf("clear at %0d left done set, but an earlier clear removed it", accept));
        end
        if (verbose) begin
          $display("  phase %0d clear at delivery %0d (event phase %0d): done %0b, TENSORS before %0b after %0b",
                   phase, accept - delivery, (stream_start_edge + delivery) % 2, done, early_seen, late_seen);
        end
        previous = done;
      end
    end
  endtask

  // Overflow

  task automatic run_overflow();
    int     overflows;
    longint stall_edge;
    longint release_edge;
    int     frames;
    logic [31:0] status;
    logic [31:0] tensors;
    logic [31:0] sticky;
    load_case(0, "workload");
    frames = frame_line.size();
    if (!one_tensor_per_frame(0)) begin
      error("case workload must give one tensor per frame in every lane");
      return;
    end
    overflows = 0;
    begin_pass(0, 0);
    align_stream(0);
    stall_edge = frame_edge(1) + (frame_edge(2) - frame_edge(1)) / 2 + 7;
    fork
      play(0, 1, 0);
      begin
        wait_edge(stall_edge);
        u_sink.stall = 1'b1;
        wait_cycles(2000);
        u_sink.stall = 1'b0;
        release_edge = core_edge;
      end
    join
    drain(0);

    plan_clear();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int frame = 0; frame < frames; frame++) begin
        longint next_start;
        next_start = (frame + 1 < frames) ? frame_edge(frame + 1) : stream_start_edge + longint'(stream_length);
        if (next_start + 400 < stall_edge) plan_add(lane, EXPECT_EXACT, 0);
        else if (frame_edge(frame) < stall_edge + 2200) plan_add(lane, EXPECT_ZERO_TAIL_OR_NONE, 0);
        else plan_add(lane, EXPECT_EXACT_OR_NONE, 0);
      end
    end
    check_plan("DMA stalled for 2,000 cycles");

    for (int lane = 0; lane < LANES; lane++) begin
      read_status(lane, status, tensors);
      sticky = meta_sticky(0, lane);
      if (plan_cuts[lane] > 0) sticky[STATUS_OVERFLOW] = 1'b1;
      if (plan_missing[lane] > 0) sticky[STATUS_SKIPPED] = 1'b1;
      if ((status & STATUS_STICKY) != sticky) begin
        error($sformatf("lane %0d STATUS %02h, expected %02h for %0d zero-filled and %0d missing tensors", lane,
                        status & STATUS_STICKY, sticky, plan_cuts[lane], plan_missing[lane]));
      end
      if (tensors != 32'(u_sink.tensors_since_reset(lane))) begin
        error($sformatf("lane %0d TENSORS %0d after the overflow", lane, tensors));
      end
      $display("lane %0d: %0d tensors, %0d zero-filled, %0d skipped", lane, u_sink.tensor_count(lane),
               plan_cuts[lane], plan_missing[lane]);
      overflows += plan_cuts[lane];
    end
    if (overflows == 0) error("the stall overflowed no lane FIFO");
    check_round_robin(release_edge);
  endtask

  // Every lane that overflowed in the stall ends it with a full FIFO of 8 words, behind the two
  // words of the output register and skid buffer. The FIFO words must then alternate lanes.
  task automatic check_round_robin(input longint release_edge);
    localparam int FIFO_WORDS = 8;
    int first;
    int lane;
    for (lane = 0; lane < LANES; lane++) begin
      if (plan_cuts[lane] == 0) error($sformatf("lane %0d did not overflow, so round-robin order is not seen", lane));
    end
    first = 0;
    while (first < u_sink.order_total && u_sink.order_edge[first] <= release_edge) first++;
    first += 2;
    if (first + LANES * FIFO_WORDS > u_sink.order_total) begin
      error("too few words after the stall for the round-robin check");
      return;
    end
    for (int i = first + 1; i < first + LANES * FIFO_WORDS; i++) begin
      if (u_sink.order_lane[i] != (u_sink.order_lane[i - 1] + 1) % LANES) begin
        error($sformatf("word %0d after the stall is from lane %0d, after a word of lane %0d: not round-robin",
                        i - first + 2, u_sink.order_lane[i], u_sink.order_lane[i - 1]));
        break;
      end
    end
  endtask

  // BIST

  typedef struct {
    longint      check_edge;
    logic [47:0] data;
  } bist_read_t;

  bist_read_t bist_reads [$];
  int         bist_checked = 0;

  always @(negedge clk_core) begin
    while (bist_reads.size() > 0 && bist_reads[0].check_edge < core_edge + 1) begin
      error("BIST read passed unchecked");
      void'(bist_reads.pop_front());
    end
    if (bist_reads.size() > 0 && bist_reads[0].check_edge == core_edge + 1) begin
      if (bist_dout !== bist_reads[0].data) begin
        error($sformatf("bist_dout %012h, expected %012h", bist_dout, bist_reads[0].data));
      end
      bist_checked++;
      void'(bist_reads.pop_front());
    end
  end

  function automatic logic [47:0] bist_pattern(input int sram, input int address);
    logic [7:0] a;
    a = 8'(address);
    return {a, ~a, a ^ 8'h5A, 4'(sram), ~4'(sram), 8'(a * 8'd37 + 8'(sram * 29)), a ^ 8'hC3 ^ 8'(sram)};
  endfunction

  function automatic logic [47:0] bist_mask(input int address);
    return address[0] ? 48'hAAAA_5555_F0F0 : {6{8'(address)}};
  endfunction

  // Contents after the masked pass
  function automatic logic [47:0] bist_masked(input int sram, input int address);
    logic [47:0] pattern;
    logic [47:0] mask;
    pattern = bist_pattern(sram, address);
    mask = bist_mask(address);
    return (pattern & mask) | (~pattern & ~mask);
  endfunction

  // One command, sampled at the next rising edge E. Read data is checked at E+5.
  task automatic bist_command(input logic [SRAMS-1:0] men, input bit write, input bit read, input int address,
                              input logic [47:0] data, input logic [47:0] mask, input int select,
                              input logic [47:0] expected);
    core_drive();
    bist_men = men;
    bist_wen = write;
    bist_ren = read;
    bist_addr = 8'(address);
    bist_din = data;
    bist_bm = mask;
    bist_sel = 3'(select);
    if (read) bist_reads.push_back('{core_edge + 1 + 5, expected});
  endtask

  task automatic bist_idle(input int cycles);
    core_drive();
    bist_men = '0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    wait_cycles(cycles - 1);
  endtask

  // The first command after this is sampled gap edges after bist_en
  task automatic bist_enter(input int gap = 3);
    core_drive();
    bist_men = '0;
    bist_en = 1'b1;
    wait_cycles(gap - 1);
  endtask

  task automatic bist_leave();
    bist_idle(2);
    bist_en = 1'b0;
    wait_cycles(8);
  endtask

  // Three passes over the addresses: the pattern, its inverse, and the pattern written over
  // the inverse through a bit mask, each read back after all SRAMs are written
  task automatic bist_march(input int first_address, input int addresses);
    logic [47:0] pattern;
    logic [47:0] data;
    logic [47:0] mask;
    for (int step = 0; step < 3; step++) begin
      for (int sram = 0; sram < SRAMS; sram++) begin
        for (int address = first_address; address < first_address + addresses; address++) begin
          data = (step == 1) ? ~bist_pattern(sram, address) : bist_pattern(sram, address);
          mask = (step == 2) ? bist_mask(address) : '1;
          bist_command(SRAMS'(1) << sram, 1'b1, 1'b0, address, data, mask, 0, '0);
        end
      end
      for (int sram = 0; sram < SRAMS; sram++) begin
        for (int address = first_address; address < first_address + addresses; address++) begin
          pattern = bist_pattern(sram, address);
          if (step == 0) data = pattern;
          else if (step == 1) data = ~pattern;
          else data = bist_masked(sram, address);
          bist_command(SRAMS'(1) << sram, 1'b0, 1'b1, address, '0, '0, sram, data);
        end
      end
    end

    // Selects beyond the last SRAM read 0
    bist_command('1, 1'b0, 1'b1, first_address, '0, '0, SRAMS, '0);
    bist_command('1, 1'b0, 1'b1, first_address, '0, '0, 7, '0);
    bist_idle(8);
  endtask

  task automatic run_bist();
    begin_pass(-1, 0);
    bist_enter();
    bist_march(0, 256);
    bist_leave();
    if (bist_checked != 3 * SRAMS * 256 + 2) error($sformatf("%0d BIST reads checked", bist_checked));
    if (u_sink.total_words() != 0) error("BIST made DMA words");
    bist_core_reset();

    load_case(0, "pair_a");
    bist_idle_lanes();
    zero_tail_bytes = 1'b1;
    for (int i = 0; i < 3; i++) bist_traffic_pass(100 + 187 * i);
  endtask

  // Capture registers through a core reset. SRAM 0 and SRAM 3 are left at different
  // values, and bist_sel stays at 3 with bist_en low, so the select pipeline shows SRAM 0
  // until bist_sel has passed through it again.
  task automatic bist_core_reset();
    logic [47:0] reset_data;
    logic [47:0] selected_data;
    logic [47:0] expected;
    longint      released;
    reset_data = bist_masked(0, 5);
    selected_data = bist_masked(3, 9);
    bist_enter();
    bist_command(SRAMS'(1), 1'b0, 1'b1, 5, '0, '0, 0, reset_data);
    bist_command(SRAMS'(1) << 3, 1'b0, 1'b1, 9, '0, '0, 3, selected_data);
    bist_idle(8);
    bist_leave();

    reset_pulse(1'b1, 1'b0, core_edge + 4, 4);
    released = core_edge;
    for (int edge_number = 4; edge_number <= 16; edge_number++) begin
      wait_edge(released + longint'(edge_number) - 1);
      core_sample();
      expected = (edge_number < 8) ? reset_data : selected_data;
      if (bist_dout !== expected) begin
        error($sformatf("bist_dout %012h before edge %0d after core reset, expected %012h",
                        bist_dout, edge_number, expected));
      end
    end
    wait_cycles(8);
  endtask

  // BIST on lanes that are enabled but idle. After pair_a has drained, no tensor is in a
  // lane and its settings were taken at the first frame start, so no update is pending and
  // the root gates have closed. Nothing but bist_en can then open them for the SRAMs, so
  // the first command comes at the earliest edge the interface allows.
  task automatic bist_idle_lanes();
    int          checked;
    logic [31:0] status;
    logic [31:0] tensors;
    begin_pass(0, 0);
    align_stream(0);
    play(0, 1, 0);
    drain(0);
    check_case(0);
    for (int lane = 0; lane < LANES; lane++) begin
      read_status(lane, status, tensors);
      if (status[STATUS_BUSY] || status[STATUS_PENDING]) begin
        error($sformatf("lane %0d STATUS %08h before BIST on the idle lane", lane, status));
      end
    end
    wait_cycles(64);

    checked = bist_checked;
    bist_enter(2);
    bist_march(0, 256);
    bist_leave();
    if (bist_checked - checked != 3 * SRAMS * 256 + 2) begin
      error($sformatf("%0d BIST reads checked on idle lanes", bist_checked - checked));
    end
    if (u_sink.total_words() != total_expected_words(0)) error("BIST on idle lanes made DMA words");

    // No tensor was in a lane, so bist_overlap stays clear
    for (int lane = 0; lane < LANES; lane++) check_counters(lane, meta_sticky(0, lane));
  endtask

  // BIST inside the windows of frame 1
  task automatic bist_traffic_pass(input int offset);
    int          frames;
    longint      bist_start;
    longint      bist_end;
    logic [31:0] status;
    logic [31:0] tensors;
    frames = frame_line.size();
    begin_pass(0, 0);
    align_stream(offset % 2);
    bist_start = frame_edge(1) + longint'(offset);
    bist_end = 0;
    fork
      play(0, 1, 0);
      begin
        wait_edge(bist_start - 1);
        bist_enter();
        bist_march(16 + 4 * offset % 200, 4);
        bist_leave();
        bist_end = core_edge;
      end
    join
    wait_cycles(2000);

    plan_clear();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int frame = 0; frame < frames; frame++) begin
        if (frame + 1 < frames && frame_edge(frame + 1) + 200 < bist_start) plan_add(lane, EXPECT_EXACT, 0);
        else if (frame_edge(frame) < bist_start) plan_add(lane, EXPECT_ZERO_TAIL, 0);
        else if (frame_edge(frame) < bist_end + 8) plan_add(lane, EXPECT_ZERO_TAIL_OR_NONE, 0);
        else plan_add(lane, EXPECT_EXACT_OR_NONE, 0);
      end
    end
    check_plan($sformatf("BIST at frame 1 %0d", offset));
    for (int lane = 0; lane < LANES; lane++) begin
      read_status(lane, status, tensors);
      if (!status[STATUS_BIST_OVERLAP]) error($sformatf("lane %0d bist_overlap not set", lane));
      if (plan_cuts[lane] == 0 && !plan_failed[lane]) begin
        error($sformatf("lane %0d shows no tensor cut by BIST at frame 1 %0d", lane, offset));
      end
      if (tensors != 32'(u_sink.tensors_since_reset(lane))) begin
        error($sformatf("lane %0d TENSORS %0d after BIST", lane, tensors));
      end
    end
  endtask

  // Cancel of the next tensor (design-review case C4)

  // Index of the first word of an item that differs from the case's tensor, or -1
  function automatic int first_difference(input int slot, input int lane, input int tensor, input int item);
    int start;
    start = u_sink.item_start[lane][item];
    for (int i = 0; i < u_sink.item_length[lane][item] && i < expected_length(slot, lane, tensor); i++) begin
      if (u_sink.words[lane][start + i] !== expected_word(slot, lane, tensor, i)) return i;
    end
    return -1;
  endfunction

  // Edge of a lane's word, counted in that lane's words, relative to the stream start
  function automatic longint lane_word_edge(input int lane, input int index);
    int count;
    count = 0;
    for (int i = 0; i < u_sink.order_total; i++) begin
      if (u_sink.order_lane[i] == lane) begin
        if (count == index) return u_sink.order_edge[i] - stream_start_edge;
        count++;
      end
    end
    return -1;
  endfunction

  // The DMA is stalled from a point before frame 2 starts until frame 2's first pixels are in the
  // packers, so frame 1's tensor may overflow before or after frame 2 starts, or not at all. A
  // tensor that lost a word still owes padding when the next tensor's first pixel arrives, so
  // the next tensor is then missing, whether the frame start skipped it or the packer cancelled it.
  task automatic run_cancel();
    localparam int STALL_FIRST = -64;
    localparam int STALL_LAST = 4;
    localparam int STALL_END = 120;
    longint after_start [LANES];
    int     hits [LANES];
    int     early [LANES];
    int     whole [LANES];
    int     frames;
    longint stall_edge;
    int     zero_word;
    bit     zeroed;
    bit     missing;
    logic [31:0] status;
    logic [31:0] tensors;
    logic [31:0] sticky;

    load_case(0, "cancel");
    frames = frame_line.size();
    if (!one_tensor_per_frame(0) || frames < 4) begin
      error("case cancel must give one tensor per frame in every lane, over at least 4 frames");
      return;
    end

    // Words of frame 1 that leave after frame 2 starts, with the DMA always ready
    begin_pass(0, 0);
    align_stream(0);
    play(0, 1, 0);
    wait_cycles(400);
    plan_clear();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int frame = 0; frame < frames; frame++) plan_add(lane, EXPECT_EXACT, 0);
    end
    check_plan("cancel case without stall");
    for (int lane = 0; lane < LANES; lane++) begin
      hits[lane] = 0;
      early[lane] = 0;
      whole[lane] = 0;
      after_start[lane] = -1;
      for (int i = expected_length(0, lane, 1) - 1; i >= 0; i--) begin
        if (lane_word_edge(lane, expected_start[0][lane][1] + i) >= frame_edge(2) - stream_start_edge + 8) begin
          after_start[lane] = i;
        end
      end
      if (after_start[lane] < 0) error($sformatf("lane %0d queues no word of frame 1 after frame 2 starts", lane));
    end

    for (int offset = STALL_FIRST; offset <= STALL_LAST; offset += 2) begin
      begin_pass(0, 0);
      align_stream(0);
      stall_edge = frame_edge(2) + longint'(offset);
      fork
        play(0, 1, 0);
        begin
          wait_edge(stall_edge);
          u_sink.stall = 1'b1;
          wait_edge(frame_edge(2) + STALL_END);
          u_sink.stall = 1'b0;
        end
      join
      wait_cycles(400);

      plan_clear();
      for (int lane = 0; lane < LANES; lane++) begin
        for (int frame = 0; frame < frames; frame++) begin
          if (frame == 1) plan_add(lane, EXPECT_ZERO_TAIL, 0);
          else if (frame == 2) plan_add(lane, EXPECT_ZERO_TAIL_OR_NONE, 0);
          else plan_add(lane, EXPECT_EXACT, 0);
        end
      end
      check_plan($sformatf("DMA stalled from frame 2 start %0d", offset));

      for (int lane = 0; lane < LANES; lane++) begin
        if (plan_failed[lane] || u_sink.item_total[lane] < 2) continue;
        zero_word = first_difference(0, lane, 1, 1);
        zeroed = zero_word >= 0;
        missing = plan_missing[lane] > 0;
        if (zeroed != missing) begin
          error($sformatf("stall from frame 2 start %0d: lane %0d frame 1 %s, but frame 2 is %s", offset, lane,
                          zeroed ? "overflowed" : "is whole", missing ? "missing" : "delivered"));
        end
        if (!zeroed) whole[lane]++;
        else if (zero_word >= after_start[lane]) hits[lane]++;
        else early[lane]++;

        read_status(lane, status, tensors);
        sticky = 32'(1 << STATUS_DONE);
        if (plan_cuts[lane] > 0) sticky[STATUS_OVERFLOW] = 1'b1;
        if (missing) sticky[STATUS_SKIPPED] = 1'b1;
        if ((status & STATUS_STICKY) != sticky) begin
          error($sformatf("stall from frame 2 start %0d: lane %0d STATUS %02h, expected %02h", offset, lane,
                          status & STATUS_STICKY, sticky));
        end
        if (verbose) begin
          $display("  stall from frame 2 start %0d: lane %0d frame 1 zero from word %0d of %0d, frame 2 %s", offset,
                   lane, zero_word, expected_length(0, lane, 1), missing ? "missing" : "delivered");
        end
      end
      check_tensor_counters($sformatf("stall from frame 2 start %0d", offset));
    end

    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d: %0d passes whole, %0d overflowed before frame 2, %0d after it (word %0d on)", lane,
               whole[lane], early[lane], hits[lane], after_start[lane]);
      if (hits[lane] == 0) error($sformatf("no pass overflowed lane %0d after frame 2 started", lane));
      if (whole[lane] == 0) error($sformatf("no pass left lane %0d's frame 1 whole", lane));
    end
  endtask

  // BIST over the tail of a tensor

  // Last window beat of a lane, and the beat that completes its last pixel, as edges of frame 1
  function automatic longint window_end_edge(input int lane);
    logic [31:0] crop;
    logic [31:0] ratio;
    logic [31:0] source;
    int          line;
    crop = case_setting(0, lane, CROP);
    ratio = case_setting(0, lane, RATIO);
    source = case_setting(0, lane, SOURCE);
    line = int'(crop[27:16]) + int'(source[27:16]) * int'(ratio[12:8]) - 1;
    return stream_start_edge + longint'(beat_line(1, line, column_end_beat(lane, int'(source[8:0]) - 1)));
  endfunction

  // Found once per case, because output_line is slow
  int last_pixel_line [LANES];

  function automatic longint last_pixel_edge(input int lane);
    if (last_pixel_line[lane] < 0) return -1;
    return stream_start_edge + longint'(last_pixel_line[lane]);
  endfunction

  function automatic int find_last_pixel(input int lane);
    logic [31:0] size;
    longint      x;
    int          line;
    int          column;
    size = case_setting(0, lane, OUTPUT);
    x = longint'(case_setting(0, lane, X_INIT)) + longint'(size[8:0] - 1) * longint'(case_setting(0, lane, X_STEP));
    column = int'(x >> 12) + int'(((x >> 8) & 15) != 0);
    line = -1;
    for (int candidate = 0; candidate < 2048; candidate++) begin
      if (output_line(0, lane, candidate)) line = candidate;
    end
    if (line < 0) return -1;
    return beat_line(1, line, column_end_beat(lane, column));
  endfunction

  // BIST raised at a number of cycles after the beat that completes the target lane's last
  // pixel of frame 1. From TAIL_CYCLES on, that pixel's columns have passed the row-buffer read
  // and its tail is in the vertical stages. Its tensor is then complete and must be delivered
  // whole, with bist_overlap set while any of it is still in the lane.
  localparam int TAIL_CYCLES = 12;
  task automatic bist_tail_pass(input int target, input int delay);
    longint bist_edge;
    longint bist_end;
    longint ends [LANES];
    longint last_word;
    logic [31:0] status;
    logic [31:0] tensors;
    bit          required;
    bit          allowed;
    int          address;

    begin_pass(0, 0);
    align_stream(0);
    bist_edge = last_pixel_edge(target) + longint'(delay);
    for (int lane = 0; lane < LANES; lane++) ends[lane] = window_end_edge(lane);
    address = column_end_beat(target, 0) % 254;
    bist_end = 0;
    fork
      play(0, 1, frame_start_line(3));
      begin
        wait_edge(bist_edge - 1);
        bist_men = '0;
        bist_en = 1'b1;
        wait_cycles(2);
        bist_march(address, 2);
        bist_leave();
        bist_end = core_edge;
      end
    join
    wait_cycles(600);
    if (bist_end + 8 >= frame_edge(2)) error("BIST of the tail pass reaches frame 2");

    plan_clear();
    for (int lane = 0; lane < LANES; lane++) begin
      plan_add(lane, EXPECT_EXACT, 0);
      plan_add(lane, last_pixel_edge(lane) + TAIL_CYCLES <= bist_edge ? EXPECT_EXACT : EXPECT_ZERO_TAIL, 0);
      plan_add(lane, EXPECT_EXACT, 0);
    end
    check_plan($sformatf("BIST %0d cycles after lane %0d's last pixel", delay, target));

    // The lane sees bist_en two edges after the pins, and a word leaves the lane before the DMA
    // takes it. Window columns without output keep the lane busy for a while after the window ends.
    for (int lane = 0; lane < LANES; lane++) begin
      read_status(lane, status, tensors);
      last_word = (u_sink.item_total[lane] > 1) ? u_sink.item_last_edge[lane][1] : 0;
      required = last_word > bist_edge + 4 || ends[lane] >= bist_edge;
      allowed = last_word + 2 >= bist_edge || ends[lane] + 32 >= bist_edge;
      if (required && !status[STATUS_BIST_OVERLAP]) begin
        error($sformatf("BIST %0d cycles after lane %0d's last pixel: lane %0d bist_overlap not set, tensor left at %0d",
                        delay, target, lane, last_word - bist_edge));
      end
      if (!allowed && status[STATUS_BIST_OVERLAP]) begin
        error($sformatf("BIST %0d cycles after lane %0d's last pixel: lane %0d bist_overlap set, tensor left at %0d",
                        delay, target, lane, last_word - bist_edge));
      end
      if (verbose) begin
        $display("  BIST %0d after lane %0d's last pixel: lane %0d window end %0d, last word %0d, bist_overlap %0b",
                 delay, target, lane, ends[lane] - bist_edge, last_word - bist_edge, status[STATUS_BIST_OVERLAP]);
      end
    end
    check_tensor_counters($sformatf("BIST %0d cycles after lane %0d's last pixel", delay, target));
  endtask

  task automatic run_bist_overlap();
    load_case(0, "pair_a");
    if (!one_tensor_per_frame(0) || frame_line.size() < 3) begin
      error("case pair_a must give one tensor per frame in every lane, over at least 3 frames");
      return;
    end
    zero_tail_bytes = 1'b1;
    for (int lane = 0; lane < LANES; lane++) last_pixel_line[lane] = find_last_pixel(lane);
    for (int target = 0; target < LANES; target++) begin
      if (last_pixel_edge(target) < 0) begin
        error($sformatf("lane %0d of pair_a has no output row", target));
        return;
      end
      for (int delay = TAIL_CYCLES; delay <= TAIL_CYCLES + 10; delay++) bist_tail_pass(target, delay);
    end
  endtask

  // BIST on case cancel, whose windows end on the last beat of each frame

  // One pass with gap idle cycles ahead of frame 2. The pins sample bist_en from edge bist_edge
  // on. With pulse_edges above 0, bist_en is first high for that many edges and low for
  // pause_edges, so the lanes see a second BIST start while the first token is in flight.
  // Frame first (1 unless given) may be cut. With cut_next, the frame after it may be cut or
  // missing, and otherwise BIST comes in the middle of frame first, which must then be cut.
  task automatic bist_cancel_pass(input longint bist_edge, input int pulse_edges, input int pause_edges,
                                  input int gap, input bit cut_next, input string what,
                                  input logic [31:0] flags = 32'h0, input bit whole_allowed = 1'b0,
                                  input int first = 1);
    int          frames;
    longint      bist_end;
    logic [31:0] status;
    logic [31:0] tensors;
    logic [31:0] sticky;

    frames = frame_line.size();
    begin_pass(0, 0);
    align_stream(0);
    bist_edge += stream_start_edge;
    gap_line = (gap > 0) ? frame_line[2] : -1;
    gap_cycles = gap;
    bist_end = 0;
    fork
      play(0, 1, 0);
      begin
        wait_edge(bist_edge - 1);
        bist_men = '0;
        bist_en = 1'b1;
        if (pulse_edges > 0) begin
          wait_cycles(pulse_edges);
          bist_en = 1'b0;
          wait_cycles(pause_edges);
          bist_en = 1'b1;
        end
        wait_cycles(2);
        bist_march(16, 2);
        bist_leave();
        bist_end = core_edge;
      end
    join
    gap_line = -1;
    wait_cycles(600);
    if (bist_end + 8 >= frame_edge(first + 2) + longint'(gap)) begin
      error($sformatf("%s: BIST reaches frame %0d", what, first + 2));
    end

    plan_clear();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int frame = 0; frame < frames; frame++) begin
        if (frame == first) plan_add(lane, EXPECT_ZERO_TAIL, 0);
        else if (frame == first + 1 && cut_next) plan_add(lane, EXPECT_ZERO_TAIL_OR_NONE, 0);
        else plan_add(lane, EXPECT_EXACT, 0);
      end
    end
    check_plan(what);

    for (int lane = 0; lane < LANES; lane++) begin
      if (plan_failed[lane]) continue;
      if (!cut_next && !whole_allowed && plan_cuts[lane] == 0) begin
        error($sformatf("%s: lane %0d frame 1 is whole", what, lane));
      end
      read_status(lane, status, tensors);
      sticky = 32'(1 << STATUS_DONE | 1 << STATUS_BIST_OVERLAP) | flags;
      if (plan_missing[lane] > 0) sticky[STATUS_SKIPPED] = 1'b1;
      if ((status & STATUS_STICKY) != sticky) begin
        error($sformatf("%s: lane %0d STATUS %02h, expected %02h", what, lane, status & STATUS_STICKY, sticky));
      end
    end
    check_tensor_counters(what);
  endtask

  task automatic load_cancel_case(output bit loaded);
    load_case(0, "cancel");
    loaded = one_tensor_per_frame(0) && frame_line.size() >= 4;
    if (!loaded) error("case cancel must give one tensor per frame in every lane, over at least 4 frames");
    zero_tail_bytes = 1'b1;
  endtask

  // The second BIST start finds the first one's token due within the BIST delay, which keeps it.
  // Line 3 of frame 1 makes a pixel every two cycles in lane 0, so a token held back by even
  // two cycles lets a pixel with a blocked row-buffer read into the tensor. Pauses of 3 to 7
  // edges leave the kept token 5 to 1 cycles to go, and 8 reaches the edge where it leaves.
  task automatic run_bist_kept();
    longint middle;
    bit     loaded;
    load_cancel_case(loaded);
    if (!loaded) return;
    middle = longint'(beat_line(1, 3, 8));
    for (int pause = 3; pause <= 8; pause++) begin
      bist_cancel_pass(middle, 2, pause, 0, 1'b0, $sformatf("BIST started twice, %0d edges apart", pause + 2));
    end
  endtask

  // BIST sampled at the pins one edge before frame 2's first beat, with it, and one edge after
  // it, with frame 2 right after frame 1's last beat or a few idle cycles later. Frame 1's last
  // pixel has its row-buffer read still ahead in most passes. With idle cycles and BIST on the
  // first beat, the first BIST token belongs to frame 1's tail and frame 2's own BIST shortfall
  // follows on the next edge, while that token is kept.
  task automatic run_bist_boundary();
    bit loaded;
    load_cancel_case(loaded);
    if (!loaded) return;
    for (int gap = 0; gap <= 6; gap += 2) begin
      for (int offset = -1; offset <= 1; offset++) begin
        bist_cancel_pass(longint'(frame_line[2] + gap + offset), 0, 0, gap, 1'b1,
                         $sformatf("BIST at frame 2 start %0d, %0d idle cycles after frame 1", offset, gap));
      end
    end
  endtask

  // BIST sampled at the pins 1 to 9 edges after frame 2's first beat, which follows at once the
  // short line that ends frame 1. Frame 1 owes no byte and frame 2 has started, so both tensors'
  // tokens are on their way: frame 1's from the short line, due more than the BIST delay later
  // in most passes, and frame 2's from BIST. BIST moves the first to the BIST delay as well, so
  // both leave in the same cycle. Frame 1 may be cut, frame 2 cut or missing, and the frames
  // after BIST must be exact, with short_line set. Then BIST 1 to 8 edges after the short line's
  // last beat, with frame 2 after BIST has ended: frame 1's own token, due more than the BIST delay
  // later, is moved to the BIST delay and must leave alone, so frame 2 is exact.
  task automatic run_bist_pair();
    load_case(0, "pairgap");
    if (!one_tensor_per_frame(0) || frame_line.size() < 4) begin
      error("case pairgap must give one tensor per frame in every lane, over at least 4 frames");
      return;
    end
    zero_tail_bytes = 1'b1;
    // Passes 0 to 8 with frame 2 at once, 9 to 16 with frame 2 after BIST, from one call
    for (int pass = 0; pass < 17; pass++) begin
      bit     at_once;
      int     offset;
      at_once = pass < 9;
      offset = at_once ? pass + 1 : pass - 8;
      bist_cancel_pass(longint'(frame_line[2] + offset), 0, 0, at_once ? 0 : 400, at_once,
                       at_once ? $sformatf("BIST %0d edges after frame 2 starts at once after a short line", offset)
                               : $sformatf("BIST %0d edges after a short line, frame 2 after BIST", offset),
                       32'(1 << STATUS_SHORT_LINE), !at_once);
    end
  endtask

  // BIST sampled at the pins from 7 edges before to 5 edges after the last beat of a short line that
  // ends frame A, for line 2 of 40, 42 and 44 pixels. Frame B follows A's last beat at once, and
  // frame D 300 idle cycles after B. A may be cut and B cut or missing; D and every other frame
  // must be exact, so no item of A or B is taken for a later tensor and no tensor is added. The
  // output row weighs lines 1 and 2 alike, so a pixel whose row-buffer read BIST blocked and that
  // joins A shows as a wrong byte.
  task automatic run_bist_front();
    load_case(0, "frontgap");
    if (!one_tensor_per_frame(0) || frame_line.size() != 10) begin
      error("case frontgap must give one tensor per frame in every lane, over 10 frames");
      return;
    end
    zero_tail_bytes = 1'b1;
    for (int group = 0; group < 3; group++) begin
      for (int offset = -7; offset <= 5; offset++) begin
        bist_cancel_pass(longint'(frame_line[2 + 3 * group] - 1 + offset), 0, 0, 0, 1'b1,
                         $sformatf("BIST %0d edges from the last beat of line 2 of %0d pixels", offset,
                                   40 + 2 * group),
                         32'(1 << STATUS_SHORT_LINE), 1'b1, 1 + 3 * group);
      end
    end
  endtask

  // BIST twice at the start of frame N of case slotgap, for 1 edge, low for 1 and then for a march,
  // sampled at the pins from 2 edges before N's first beat to that beat. The first BIST start
  // loads N's token while frame B's token, which B needs for all its bytes, is still on its way in
  // the second slot; the second start finds N's token on its way and must load none. N must be
  // cut, and every other frame exact.
  task automatic run_bist_slot();
    load_case(0, "slotgap");
    if (!one_tensor_per_frame(0) || frame_line.size() != 25) begin
      error("case slotgap must give one tensor per frame in every lane, over 25 frames");
      return;
    end
    zero_tail_bytes = 1'b1;
    for (int group = 0; group < 6; group++) begin
      for (int offset = -2; offset <= 0; offset++) begin
        bist_cancel_pass(longint'(frame_line[3 + 4 * group] + offset), 1, 1, 0, 1'b0,
                         $sformatf("BIST twice, %0d edges from frame N's start in group %0d of slotgap", offset, group),
                         32'(1 << STATUS_SHORT_LINE), 1'b0, 3 + 4 * group);
      end
    end
  endtask

  // Random DMA ready on every case made for it
  task automatic run_backpressure();
    string names [$];
    names = '{"backtoback", "update", "pair_a", "pair_b", "narrow", "shortfall", "extremes", "first"};
    foreach (names[i]) begin
      load_case(0, names[i]);
      if (meta_policy(0) == 1) run_case(names[i], 1);
    end
  endtask

  // AXI4-Lite register port

  task automatic run_axil();
    logic [31:0] data;
    logic [31:0] old;
    logic [31:0] value;
    logic [31:0] merged;
    logic [31:0] values [$];
    logic [11:0] address;
    bit          okay;
    logic [11:0] addresses [$];
    logic [31:0] expected [$];
    logic [31:0] words [$];
    begin_pass(-1, 0);

    expect_register(ADDRESS_ID, ID_VALUE, "ID");
    expect_register(ADDRESS_LANES, 32'(LANES), "LANES");
    check_defaults("reset values");
    for (int lane = 0; lane < LANES; lane++) begin
      // The reset's reload is pending until the next frame start
      expect_register(lane_address(lane, UPDATE), 32'h1, "UPDATE after reset");
      expect_register(lane_address(lane, STATUS), 32'h1 << STATUS_PENDING, "STATUS after reset");
      expect_register(lane_address(lane, TENSORS), 32'h0, "TENSORS after reset");
    end
    values = '{32'h008, 32'h0FC, 32'h1FC, 32'h800, 32'hFFC};
    for (int lane = 0; lane < LANES; lane++) values.push_back(32'(lane_address(lane, 12'h044)));
    values.push_back(32'(lane_address(LANES, CONTROL)));
    values.push_back(32'(lane_address(LANES, STATUS)));
    foreach (values[i]) begin
      expect_register(12'(values[i]), 32'h0, "undefined address");
      write_register(12'(values[i]), 32'hFFFF_FFFF);
      expect_register(12'(values[i]), 32'h0, "undefined address after a write");
    end
    write_register(ADDRESS_ID, 32'h0);
    write_register(ADDRESS_LANES, 32'h0);
    expect_register(ADDRESS_ID, ID_VALUE, "ID after a write");
    expect_register(ADDRESS_LANES, 32'(LANES), "LANES after a write");
    check_defaults("settings after writes elsewhere");

    // Clamps and unlisted bits
    values = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_0003, 32'h0000_0101, 32'h0FFF_01FF, 32'h0801_0100,
               32'h0800_1000, 32'h1F1F_1F1F, 32'h0010_0800, 32'h0000_0FFF, 32'h5A5A_A5A5};
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (values[i]) begin
        for (logic [11:0] offset = CONTROL; offset <= SHIFT; offset += 4) begin
          write_register(lane_address(lane, offset), values[i] ^ 32'(offset));
        end
        for (logic [11:0] offset = CONTROL; offset <= SHIFT; offset += 4) begin
          expect_register(lane_address(lane, offset), settings_readback(offset, values[i] ^ 32'(offset)),
                          $sformatf("clamp of %08h", values[i] ^ 32'(offset)));
        end
      end
    end

    // Byte strobes
    address = lane_address(LANES - 1, CROP);
    write_register(address, 32'h0234_0678);
    old = 32'h0234_0678;
    for (int strobe = 0; strobe < 16; strobe++) begin
      value = 32'hA5B6_C7D8 ^ (32'(strobe) * 32'h0101_0101);
      u_axil.write(address, value, 4'(strobe), okay);
      for (int i = 0; i < 4; i++) merged[8*i +: 8] = strobe[i] ? value[8*i +: 8] : old[8*i +: 8];
      old = settings_readback(CROP, merged);
      expect_register(address, old, $sformatf("CROP after strobe %04b", 4'(strobe)));
    end
    address = lane_address(LANES - 1, OFFSET_G);
    write_register(address, 32'h00AB_CDEF);
    u_axil.write(address, 32'hFF12_3456, 4'b1010, okay);
    expect_register(address, 32'h00AB_34EF, "OFFSET_G after strobe 1010");

    // Every strobe on every settings register, over a known value and its inverse
    for (int lane = 0; lane < LANES; lane++) begin
      for (logic [11:0] offset = CONTROL; offset <= SHIFT; offset += 4) begin
        address = lane_address(lane, offset);
        for (int inverse = 0; inverse < 2; inverse++) begin
          for (int strobe = 0; strobe < 16; strobe++) begin
            old = 32'h3C5A_96E1 ^ {4{8'(offset) ^ 8'(lane * 8'h11)}};
            if (inverse == 1) old = ~old;
            value = ~old;
            write_register(address, old);
            old = settings_readback(offset, old);
            u_axil.write(address, value, 4'(strobe), okay);
            for (int i = 0; i < 4; i++) merged[8*i +: 8] = strobe[i] ? value[8*i +: 8] : old[8*i +: 8];
            expect_register(address, settings_readback(offset, merged),
                            $sformatf("lane %0d %03h: %08h over %08h with strobe %04b", lane, offset, value, old,
                                      4'(strobe)));
          end
        end
      end
    end

    // Protection bits are ignored, and either channel may come first
    u_axil.protection = 3'b111;
    write_register(lane_address(0, SCALE), 32'h1234_5678);
    expect_register(lane_address(0, SCALE), settings_readback(SCALE, 32'h1234_5678), "write with awprot set");
    u_axil.protection = 3'b000;
    u_axil.data_delay = 3;
    write_register(lane_address(0, SHIFT), 32'h11);
    u_axil.data_delay = 0;
    u_axil.address_delay = 3;
    write_register(lane_address(0, X_INIT), 32'h5_4321);
    u_axil.address_delay = 0;
    u_axil.response_delay = 5;
    write_register(lane_address(0, Y_INIT), 32'h12_3456);
    expect_register(lane_address(0, SHIFT), 32'h11, "write with late data");
    u_axil.response_delay = 0;
    expect_register(lane_address(0, X_INIT), 32'h5_4321, "write with a late address");
    expect_register(lane_address(0, Y_INIT), 32'h12_3456, "write with a late response");

    // Reads back to back, with ARVALID held high across the responses and RREADY always high.
    // The writes ahead of them take turns in sending address or data first.
    addresses.delete();
    expected.delete();
    for (logic [11:0] offset = CONTROL; offset <= SHIFT; offset += 4) begin
      for (int lane = 0; lane < LANES; lane++) begin
        value = 32'h9E37_79B9 * (32'(lane_address(lane, offset)) + 32'd1);
        u_axil.address_delay = (addresses.size() % 3 == 1) ? 2 : 0;
        u_axil.data_delay = (addresses.size() % 3 == 2) ? 2 : 0;
        write_register(lane_address(lane, offset), value);
        addresses.push_back(lane_address(lane, offset));
        expected.push_back(settings_readback(offset, value));
      end
    end
    u_axil.address_delay = 0;
    u_axil.data_delay = 0;
    addresses.push_back(ADDRESS_ID);
    expected.push_back(ID_VALUE);
    addresses.push_back(ADDRESS_LANES);
    expected.push_back(32'(LANES));
    addresses.push_back(12'h0FC);
    expected.push_back(32'h0);
    for (int pass = 0; pass < 2; pass++) begin
      u_axil.read_stream(addresses, words, okay);
      check_words(addresses, expected, words, "read back to back");
      addresses.reverse();
      expected.reverse();
    end

    // Reads with RREADY held low for several cycles after RVALID
    for (int delay = 4; delay <= 12; delay++) begin
      u_axil.response_delay = delay;
      read_register(addresses[delay], data);
      if (data !== expected[delay]) begin
        error($sformatf("read of %03h with RREADY late by %0d cycles returns %08h, expected %08h",
                        addresses[delay], delay, data, expected[delay]));
      end
    end
    u_axil.response_delay = 0;

    // A read and a write taken together return the old value
    address = lane_address(LANES - 1, CROP);
    write_register(address, 32'h0111_0222);
    fabric_drive();
    fork
      write_register(address, 32'h0333_0444);
      read_register(address, data);
    join
    if (u_axil.write_accept_edge != u_axil.read_accept_edge) begin
      $display("note: read and write to one address were taken %0d core cycles apart",
               u_axil.read_accept_edge - u_axil.write_accept_edge);
    end else if (data != 32'h0111_0222) begin
      error($sformatf("read taken with a write returns %08h, expected the old %08h", data, 32'h0111_0222));
    end
    expect_register(address, 32'h0333_0444, "after a read and write together");

    // A read taken one fabric edge after a write returns the new value
    fabric_drive();
    fork
      write_register(address, 32'h0555_0666);
      begin
        fabric_drive();
        read_register(address, data);
      end
    join
    if (u_axil.read_accept_edge != u_axil.write_accept_edge + 2) begin
      $display("note: read taken %0d core cycles after the write", u_axil.read_accept_edge - u_axil.write_accept_edge);
    end else if (data != 32'h0555_0666) begin
      error($sformatf("read taken one edge after a write returns %08h, expected the new %08h", data, 32'h0555_0666));
    end

    // The reset's reload is copied at the first frame start, then an update stays pending until
    // the next one
    stream_length = 64;
    frame_line.delete();
    frame_line.push_back(0);
    for (int i = 0; i < 64; i++) stream_lines[i] = {1'b1, i == 0, i % 4 == 3, 48'(i * 32'h0101_0101)};
    write_count[0] = 0;
    align_stream(0);
    play(0, 1, 0);
    wait_cycles(40);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_register(lane_address(lane, UPDATE), 32'h0, "UPDATE after the reload's copy");
    end
    write_register(lane_address(LANES - 1, CONTROL), 32'h0);
    write_register(lane_address(LANES - 1, UPDATE), 32'h0);
    expect_register(lane_address(LANES - 1, UPDATE), 32'h0, "UPDATE after a write of 0");
    write_register(lane_address(LANES - 1, UPDATE), 32'h1);
    expect_register(lane_address(LANES - 1, UPDATE), 32'h1, "UPDATE pending");
    read_register(lane_address(LANES - 1, STATUS), data);
    if (!data[STATUS_PENDING]) error("STATUS does not show the pending update");
    expect_register(lane_address(0, UPDATE), 32'h0, "UPDATE of another lane");
    align_stream(0);
    play(0, 1, 0);
    wait_cycles(40);
    expect_register(lane_address(LANES - 1, UPDATE), 32'h0, "UPDATE after a frame start");
    read_register(lane_address(LANES - 1, STATUS), data);
    if (data[STATUS_PENDING] || data[STATUS_BUSY]) begin
      error($sformatf("STATUS %08h after the copy of a disabled lane", data));
    end
    if (u_sink.total_words() != 0) error("disabled lanes made DMA words");

    axil_during_stream();
    axil_across_fabric_reset();
  endtask

  task automatic check_words(input logic [11:0] addresses [$], input logic [31:0] expected [$],
                             input logic [31:0] words [$], input string what);
    if (words.size() != addresses.size()) begin
      error($sformatf("%s: %0d words for %0d reads", what, words.size(), addresses.size()));
      return;
    end
    foreach (addresses[i]) begin
      if (words[i] !== expected[i]) begin
        error($sformatf("%s: %03h reads %08h, expected %08h", what, addresses[i], words[i], expected[i]));
      end
    end
  endtask

  // Register reads while case cancel streams, back to back and with RREADY late
  task automatic axil_during_stream();
    logic [11:0] addresses [$];
    logic [31:0] expected [$];
    logic [31:0] words [$];
    logic [31:0] data;
    bit          okay;
    bit          streaming;
    bit          busy_seen;
    int          rounds;

    load_case(0, "cancel");
    for (int i = 0; i < write_count[0]; i++) begin
      if (is_settings_offset(write_address(0, i) & 12'h0FF) && write_address(0, i) >= 12'h100) begin
        addresses.push_back(write_address(0, i));
        expected.push_back(settings_readback(write_address(0, i) & 12'h0FF, write_data(0, i)));
      end
    end
    begin_pass(0, 0);
    align_stream(0);
    streaming = 1'b1;
    busy_seen = 1'b0;
    rounds = 0;
    fork
      begin
        play(0, 1, 0);
        streaming = 1'b0;
      end
      while (streaming) begin
        u_axil.read_stream(addresses, words, okay);
        check_words(addresses, expected, words, "read back to back during a frame");
        u_axil.response_delay = 4 + rounds % 5;
        read_register(lane_address(rounds % LANES, STATUS), data);
        u_axil.response_delay = 0;
        if (data[STATUS_BUSY]) busy_seen = 1'b1;
        rounds++;
      end
    join
    drain(0);
    check_case(0);
    if (!busy_seen) error("no read during the stream found a lane busy");
    $display("reads during case cancel: %0d rounds of %0d words", rounds, addresses.size() + 1);
  endtask

  // A read and a write in flight across a fabric reset, whose synchronized reset reaches the
  // register file from one fabric edge before the AR and AW handshakes to four after them. A
  // response due then must never come, and an access taken after the reset must be answered.
  task automatic axil_across_fabric_reset();
    longint handshake;
    longint first_low;
    logic [31:0] data;
    bit          read_okay;
    bit          write_okay;
    for (int step = -3; step <= 2; step++) begin
      write_register(lane_address(0, CROP), 32'h0123_0456);
      write_register(lane_address(1, CROP), 32'h0);
      fabric_drive();
      handshake = core_edge + 12;
      first_low = handshake + 2 * step;
      u_axil.response_delay = 16;
      fork
        reset_pulse(1'b0, 1'b1, first_low, 8);
        begin
          wait_edge(handshake - 4);
          u_axil.read(lane_address(0, CROP), data, read_okay);
        end
        begin
          wait_edge(handshake - 4);
          u_axil.write(lane_address(1, CROP), 32'h0AAA_0BBB, 4'hF, write_okay);
        end
      join
      u_axil.response_delay = 0;
      if (read_okay && (u_axil.read_accept_edge <= first_low + 4 || data != 32'h0)) begin
        error($sformatf("read taken at edge %0d across a fabric reset from edge %0d returned %08h",
                        u_axil.read_accept_edge, first_low, data));
      end
      if (write_okay && u_axil.write_accept_edge <= first_low + 4) begin
        error($sformatf("write taken at edge %0d across a fabric reset from edge %0d was answered",
                        u_axil.write_accept_edge, first_low));
      end
      expect_register(lane_address(0, CROP), 32'h0, "read after a read across a fabric reset");
      expect_register(lane_address(1, CROP), write_okay ? 32'h0AAA_0BBB : 32'h0,
                      "read after a write across a fabric reset");
      expect_register(ADDRESS_ID, ID_VALUE, "ID after a read across a fabric reset");
    end
  endtask

  // Test selection. A plusarg of tests joined by + runs them in turn.
  task automatic run_test(input string test);
    case (test)
      "workload": begin
        watchdog_edges += 120_000;
        run_workload();
      end
      "backtoback": begin
        watchdog_edges += 60_000;
        run_backtoback();
      end
      "narrow": begin
        watchdog_edges += 30_000;
        run_case("narrow", 0);
      end
      "extremes": begin
        watchdog_edges += 100_000;
        run_case("extremes", 0);
      end
      "shortfall": begin
        watchdog_edges += 120_000;
        run_case("shortfall", 0);
        run_case("skipgap", 0);
        run_case("shortgap", 0);
        run_case("dropgap", 0);
        run_case("tagwrap", 0);
        run_case("slotgap", 0);
        run_beyond_back_to_back();
      end
      "update": begin
        watchdog_edges += 200_000;
        run_update();
      end
      "resets": begin
        watchdog_edges += 400_000;
        run_resets();
      end
      "status": begin
        watchdog_edges += 200_000;
        run_status();
      end
      "overflow": begin
        watchdog_edges += 120_000;
        run_overflow();
      end
      "cancel": begin
        watchdog_edges += 120_000;
        run_cancel();
      end
      "bist": begin
        watchdog_edges += 60_000;
        run_bist();
      end
      "bist_overlap": begin
        watchdog_edges += 80_000;
        run_bist_overlap();
      end
      "bist_kept": begin
        watchdog_edges += 20_000;
        run_bist_kept();
      end
      "bist_boundary": begin
        watchdog_edges += 40_000;
        run_bist_boundary();
      end
      "bist_pair": begin
        watchdog_edges += 100_000;
        run_bist_pair();
      end
      "bist_front": begin
        watchdog_edges += 200_000;
        run_bist_front();
      end
      "bist_slot": begin
        watchdog_edges += 200_000;
        run_bist_slot();
      end
      "backpressure": begin
        watchdog_edges += 120_000;
        run_backpressure();
      end
      "axil": begin
        watchdog_edges += 100_000;
        run_axil();
      end
      default: error($sformatf("unknown test %s", test));
    endcase
  endtask

  initial begin
    string test;
    string part;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    verbose = $test$plusargs("verbose");
    $display("test %s, clk_core %0.3f ns", test, period_ns);
    watchdog_edges = 0;
    part = "";
    for (int i = 0; i <= test.len(); i++) begin
      if (i == test.len() || test[i] == "+") begin
        zero_tail_bytes = 1'b0;
        run_test(part);
        part = "";
      end else begin
        part = {part, test.substr(i, i)};
      end
    end
    finish_run();
  end

endmodule
