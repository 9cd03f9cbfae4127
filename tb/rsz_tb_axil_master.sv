// AXI4-Lite master on the fabric clock
module rsz_tb_axil_master (
  input  logic        clk_core,
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,
  output logic [11:0] awaddr,
  output logic [2:0]  awprot,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic [2:0]  arprot,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  localparam int TIMEOUT = 64;

  real         quarter_ns = 1.875;
  int          errors = 0;
  bit          write_reset_seen = 1'b0;
  bit          read_reset_seen = 1'b0;

  // Per-access options, set by the test before a call
  int          address_delay = 0;
  int          data_delay = 0;
  int          response_delay = 0;
  logic [2:0]  protection = 3'b000;

  // Fabric edges (as core edge numbers) of the last accepted accesses
  longint      write_present_edge = 0;
  longint      write_accept_edge = 0;
  longint      read_present_edge = 0;
  longint      read_accept_edge = 0;
  longint      core_edge = 0;

  std::semaphore write_lock = new(1);
  std::semaphore read_lock = new(1);

  rsz_tb_reset_window u_window (.clk(clk_fabric), .rst_n(rst_fabric_n));

  // Own generator, so that every run drives the same values
  logic [31:0] random_state = 32'h6A09_E667;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Mostly addresses of the register map, so that a slave that samples an address late
  // reads another register
  function automatic logic [11:0] random_address();
    logic [31:0] value;
    value = random_word();
    if (value[1:0] == 2'b00) return value[31:20];
    return 12'(12'h100 * (value[15:8] % 3) + 4 * (value[23:16] % 18));
  endfunction

  task automatic scramble_read_address();
    logic [31:0] value;
    value = random_word();
    araddr = random_address();
    arprot = value[2:0];
  endtask

  task automatic scramble_write_address();
    logic [31:0] value;
    value = random_word();
    awaddr = random_address();
    awprot = value[2:0];
  endtask

  task automatic scramble_write_data();
    logic [31:0] value;
    value = random_word();
    wdata = random_word();
    wstrb = value[3:0];
  endtask

  // Address, data and strobes change in every cycle in which their VALID is low
  always @(posedge clk_fabric) begin
    #(quarter_ns * 1ns);
    if (!arvalid) scramble_read_address();
    if (!awvalid) scramble_write_address();
    if (!wvalid) scramble_write_data();
  end

  initial begin
    awaddr = '0;
    awprot = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arprot = '0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  always @(posedge clk_core) core_edge++;

  always @(posedge clk_fabric) begin
    if (u_window.blocked()) begin
      write_reset_seen = 1'b1;
      read_reset_seen = 1'b1;
    end
  end

  // No access while the register file is in reset
  always @(negedge clk_core) begin
    if (!clk_fabric && u_window.blocked()) begin
      if (awready || wready || arready) begin
        error($sformatf("AXI4-Lite ready high in fabric reset (awready %b wready %b arready %b)",
                        awready, wready, arready));
      end
    end
  end

  task automatic error(input string text);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", core_edge, text);
  endtask

  // Channel rules, checked at the sample point of every fabric edge. A response is due at
  // the second fabric edge after the AR handshake, or after the later of the AW and W
  // handshakes, and a fabric reset drops whatever is outstanding.
  localparam int RESPONSE_EDGES = 2;

  longint      fabric_edge = 0;
  bit          read_open = 1'b0;
  bit          read_answered = 1'b0;
  longint      read_due = 0;
  bit          read_waiting = 1'b0;
  logic [31:0] waiting_rdata;
  logic [1:0]  waiting_rresp;
  bit          address_open = 1'b0;
  bit          data_open = 1'b0;
  bit          write_answered = 1'b0;
  longint      write_due = 0;
  bit          write_waiting = 1'b0;
  logic [1:0]  waiting_bresp;

  task automatic check_read_channel();
    if (read_waiting) begin
      if (!rvalid) begin
        error("RVALID fell before RREADY");
      end else if (rdata !== waiting_rdata || rresp !== waiting_rresp) begin
        error($sformatf("RDATA %08h RRESP %0d changed to %08h %0d while RVALID waited for RREADY",
                        waiting_rdata, waiting_rresp, rdata, rresp));
      end
    end
    if (rvalid && !read_open) error("RVALID without an accepted read address");
    if (rvalid && $isunknown({rdata, rresp})) error("RDATA or RRESP unknown with RVALID");
    if (read_open && !read_answered) begin
      if (rvalid && fabric_edge < read_due) begin
        error($sformatf("RVALID at fabric edge %0d after the AR handshake, expected %0d",
                        fabric_edge - read_due + RESPONSE_EDGES, RESPONSE_EDGES));
      end
      if (!rvalid && fabric_edge == read_due) begin
        error($sformatf("RVALID low at fabric edge %0d after the AR handshake", RESPONSE_EDGES));
      end
      if (rvalid) read_answered = 1'b1;
    end
    if (rvalid && rready) read_open = 1'b0;
    if (arvalid && arready) begin
      if (read_open) error("read address accepted while a read is outstanding");
      read_open = 1'b1;
      read_answered = 1'b0;
      read_due = fabric_edge + RESPONSE_EDGES;
    end
    read_waiting = rvalid && !rready;
    waiting_rdata = rdata;
    waiting_rresp = rresp;
  endtask

  task automatic check_write_channel();
    bit taken;
    if (write_waiting) begin
      if (!bvalid) begin
        error("BVALID fell before BREADY");
      end else if (bresp !== waiting_bresp) begin
        error($sformatf("BRESP changed from %0d to %0d while BVALID waited for BREADY", waiting_bresp, bresp));
      end
    end
    if (bvalid && !(address_open && data_open)) error("BVALID before both AW and W were accepted");
    if (bvalid && $isunknown(bresp)) error("BRESP unknown with BVALID");
    if (address_open && data_open && !write_answered) begin
      if (bvalid && fabric_edge < write_due) begin
        error($sformatf("BVALID at fabric edge %0d after the later of AW and W, expected %0d",
                        fabric_edge - write_due + RESPONSE_EDGES, RESPONSE_EDGES));
      end
      if (!bvalid && fabric_edge == write_due) begin
        error($sformatf("BVALID low at fabric edge %0d after the later of AW and W", RESPONSE_EDGES));
      end
      if (bvalid) write_answered = 1'b1;
    end
    if (bvalid && bready) begin
      address_open = 1'b0;
      data_open = 1'b0;
    end
    taken = 1'b0;
    if (awvalid && awready) begin
      if (address_open) error("write address accepted while a write is outstanding");
      address_open = 1'b1;
      taken = 1'b1;
    end
    if (wvalid && wready) begin
      if (data_open) error("write data accepted while a write is outstanding");
      data_open = 1'b1;
      taken = 1'b1;
    end
    if (taken && address_open && data_open) begin
      write_answered = 1'b0;
      write_due = fabric_edge + RESPONSE_EDGES;
    end
    write_waiting = bvalid && !bready;
    waiting_bresp = bresp;
  endtask

  always @(negedge clk_core) begin
    if (!clk_fabric) begin
      fabric_edge++;
      if (u_window.blocked()) begin
        if (rvalid || bvalid) error($sformatf("RVALID %b BVALID %b in fabric reset", rvalid, bvalid));
        read_open = 1'b0;
        read_waiting = 1'b0;
        address_open = 1'b0;
        data_open = 1'b0;
        write_waiting = 1'b0;
      end else if (u_window.acted) begin
        if ($isunknown({awready, wready, bvalid, arready, rvalid})) begin
          error($sformatf("AXI4-Lite handshake unknown (awready %b wready %b bvalid %b arready %b rvalid %b)",
                          awready, wready, bvalid, arready, rvalid));
        end
        check_read_channel();
        check_write_channel();
      end
    end
  end

  task automatic drive_point();
    @(posedge clk_fabric);
    #(quarter_ns * 1ns);
  endtask

  // Last core falling edge before the next fabric rising edge
  task automatic sample_point();
    do @(negedge clk_core); while (clk_fabric);
  endtask

  task automatic present_write_address(input logic [11:0] address);
    awaddr = address;
    awprot = protection;
    awvalid = 1'b1;
  endtask

  task automatic present_write_data(input logic [31:0] data, input logic [3:0] strobe);
    wdata = data;
    wstrb = strobe;
    wvalid = 1'b1;
  endtask

  task automatic present_read_address(input logic [11:0] address);
    araddr = address;
    arprot = protection;
    arvalid = 1'b1;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output bit okay);
    int  cycles;
    bit  address_done;
    bit  data_done;
    bit  response_done;
    bit  address_handshake;
    bit  data_handshake;
    bit  response_handshake;

    write_lock.get(1);
    okay = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    write_reset_seen = 1'b0;
    cycles = 0;
    drive_point();
    write_present_edge = core_edge + 2;
    if (address_delay == 0) present_write_address(address);
    if (data_delay == 0) present_write_data(data, strobe);
    bready = (response_delay == 0);

    while (!response_done) begin
      sample_point();
      address_handshake = awvalid && awready;
      data_handshake = wvalid && wready;
      response_handshake = bvalid && bready;
      if (response_handshake && !(address_done && data_done)) begin
        error($sformatf("write response before the write to %03h was taken", address));
      end
      if (response_handshake && address_done && data_done) begin
        response_done = 1'b1;
        okay = (bresp == 2'b00);
        if (bresp != 2'b00) error($sformatf("write to %03h answered %0d", address, bresp));
      end

      drive_point();
      cycles++;
      if (address_handshake) begin
        awvalid = 1'b0;
        scramble_write_address();
        address_done = 1'b1;
        write_accept_edge = core_edge;
      end
      if (data_handshake) begin
        wvalid = 1'b0;
        scramble_write_data();
        data_done = 1'b1;
        write_accept_edge = core_edge;
      end
      if (!address_done && !awvalid && cycles >= address_delay) present_write_address(address);
      if (!data_done && !wvalid && cycles >= data_delay) present_write_data(data, strobe);
      if (address_done && data_done && cycles >= response_delay) bready = !response_done;
      if (response_done) bready = 1'b0;

      // A fabric reset drops an access that was taken and its response
      if (!address_done && !data_done) write_reset_seen = 1'b0;
      if (write_reset_seen) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b0;
        break;
      end
      if (cycles > TIMEOUT + address_delay + data_delay + response_delay) begin
        error($sformatf("write to %03h timed out", address));
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b0;
        break;
      end
    end
    write_lock.put(1);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit okay);
    int  cycles;
    bit  address_done;
    bit  response_done;
    bit  address_handshake;
    bit  response_handshake;

    read_lock.get(1);
    okay = 1'b0;
    data = '0;
    address_done = 1'b0;
    response_done = 1'b0;
    read_reset_seen = 1'b0;
    cycles = 0;
    drive_point();
    read_present_edge = core_edge + 2;
    if (address_delay == 0) present_read_address(address);
    rready = (response_delay == 0);

    while (!response_done) begin
      sample_point();
      address_handshake = arvalid && arready;
      response_handshake = rvalid && rready;
      if (response_handshake && !address_done) begin
        error($sformatf("read response before the read of %03h was taken", address));
      end
      if (response_handshake && address_done) begin
        response_done = 1'b1;
        data = rdata;
        okay = (rresp == 2'b00);
        if (rresp != 2'b00) error($sformatf("read of %03h answered %0d", address, rresp));
      end

      drive_point();
      cycles++;
      if (address_handshake) begin
        arvalid = 1'b0;
        scramble_read_address();
        address_done = 1'b1;
        read_accept_edge = core_edge;
      end
      if (!address_done && !arvalid && cycles >= address_delay) present_read_address(address);
      if (address_done && cycles >= response_delay) rready = !response_done;
      if (response_done) rready = 1'b0;

      if (!address_done) read_reset_seen = 1'b0;
      if (read_reset_seen) begin
        arvalid = 1'b0;
        rready = 1'b0;
        break;
      end
      if (cycles > TIMEOUT + address_delay + response_delay) begin
        error($sformatf("read of %03h timed out", address));
        arvalid = 1'b0;
        rready = 1'b0;
        break;
      end
    end
    read_lock.put(1);
  endtask

  // Reads in a row, with ARVALID held high across the responses and RREADY always high
  task automatic read_stream(input logic [11:0] addresses [$], output logic [31:0] data [$], output bit okay);
    int  cycles;
    int  taken;
    bit  address_handshake;
    bit  response_handshake;

    read_lock.get(1);
    okay = 1'b1;
    data.delete();
    read_reset_seen = 1'b0;
    cycles = 0;
    taken = 0;
    drive_point();
    read_present_edge = core_edge + 2;
    present_read_address(addresses[0]);
    rready = 1'b1;

    while (data.size() < addresses.size()) begin
      sample_point();
      address_handshake = arvalid && arready;
      response_handshake = rvalid && rready;
      if (response_handshake) begin
        if (data.size() >= taken) error("read response before its read was taken");
        data.push_back(rdata);
        if (rresp != 2'b00) begin
          error($sformatf("read of %03h answered %0d", addresses[data.size() - 1], rresp));
          okay = 1'b0;
        end
      end

      drive_point();
      cycles++;
      if (address_handshake) begin
        taken++;
        read_accept_edge = core_edge;
        if (taken < addresses.size()) begin
          present_read_address(addresses[taken]);
        end else begin
          arvalid = 1'b0;
          scramble_read_address();
        end
      end

      if (read_reset_seen) begin
        error("fabric reset during a read stream");
        okay = 1'b0;
        break;
      end
      if (cycles > TIMEOUT * addresses.size()) begin
        error($sformatf("read stream timed out after %0d of %0d words", data.size(), addresses.size()));
        okay = 1'b0;
        break;
      end
    end
    arvalid = 1'b0;
    rready = 1'b0;
    read_lock.put(1);
  endtask

endmodule
