// AXI4-Lite master

module nmp_axi_master
  import nmp_bench_pkg::*;
(
  input  logic            clk,
  input  logic            s_axi_aclk,
  input  logic            s_axi_aresetn,
  input  logic            checking,
  input  longint unsigned seed,

  output logic            s_axi_awvalid,
  input  logic            s_axi_awready,
  output logic [11:0]     s_axi_awaddr,
  output logic            s_axi_wvalid,
  input  logic            s_axi_wready,
  output logic [31:0]     s_axi_wdata,
  output logic [3:0]      s_axi_wstrb,
  input  logic            s_axi_bvalid,
  output logic            s_axi_bready,
  input  logic [1:0]      s_axi_bresp,
  output logic            s_axi_arvalid,
  input  logic            s_axi_arready,
  output logic [11:0]     s_axi_araddr,
  input  logic            s_axi_rvalid,
  output logic            s_axi_rready,
  input  logic [31:0]     s_axi_rdata,
  input  logic [1:0]      s_axi_rresp,

  output longint          write_taken_cycle,
  output longint          read_taken_cycle
);

  longint          core_cycle = 0;
  longint          edge_count = 0;
  longint unsigned random_state = 0;
  longint          reset_fall_edge = -1_000_000;
  longint          reset_rise_edge = -1_000_000;
  logic            reset_previous = 1'b0;
  logic            write_busy = 1'b0;
  logic            read_busy = 1'b0;
  logic            bvalid_previous = 1'b0;
  logic            rvalid_previous = 1'b0;
  logic            bready_previous = 1'b0;
  logic            rready_previous = 1'b0;
  logic [31:0]     rdata_previous = '0;
  int              writes_outstanding = 0;
  int              reads_outstanding = 0;

  initial begin
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    write_taken_cycle = -1;
    read_taken_cycle = -1;
  end

  function automatic int random_below(int limit);
    random_state = random_step(random_state);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random_output(random_state) % 32'(limit));
  endfunction

  function automatic bit in_reset();
    return !s_axi_aresetn;
  endfunction

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
  end

  // The tasks sample at the s_axi_aclk edge and drive at the following
  // falling edge of clk. A process that waits on a timing control must not
  // change the DUT's inputs at the active edge, since the simulator may then
  // let the DUT see the new value at that same edge.

  // Write with the address and data channels in random order. Returns 0 if
  // an AXI reset cut the transfer off.
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output bit done);
    int     address_delay;
    int     data_delay;
    int     response_delay;
    logic   address_done;
    logic   data_done;
    logic   reset_now;
    logic   address_taken;
    logic   data_taken;
    logic   response_taken;
    logic   [1:0] response;
    longint cycle_now;

    done = 1'b0;
    if (random_state == 0) begin
      random_state = seed_state(seed, 64'd500);
    end
    while (write_busy) begin
      @(posedge s_axi_aclk);
    end
    write_busy = 1'b1;
    address_delay = random_below(3) == 0 ? random_below(3) : 0;
    data_delay = random_below(3) == 0 ? random_below(3) : 0;
    response_delay = random_below(3);
    address_done = 1'b0;
    data_done = 1'b0;
    @(negedge clk);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;

    // address and data
    while (!(address_done && data_done)) begin
      if (!address_done) begin
        s_axi_awvalid = address_delay == 0;
      end
      if (!data_done) begin
        s_axi_wvalid = data_delay == 0;
      end
      @(posedge s_axi_aclk);
      reset_now = in_reset();
      address_taken = s_axi_awvalid && s_axi_awready;
      data_taken = s_axi_wvalid && s_axi_wready;
      cycle_now = core_cycle;
      @(negedge clk);
      if (reset_now) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        write_busy = 1'b0;
        return;
      end
      if (address_taken) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (address_done && data_done) begin
        write_taken_cycle = cycle_now;
      end
      if (address_delay > 0) begin
        address_delay--;
      end
      if (data_delay > 0) begin
        data_delay--;
      end
    end

    // response
    forever begin
      s_axi_bready = response_delay == 0;
      @(posedge s_axi_aclk);
      reset_now = in_reset();
      response_taken = s_axi_bvalid && s_axi_bready;
      response = s_axi_bresp;
      @(negedge clk);
      if (reset_now) begin
        s_axi_bready = 1'b0;
        write_busy = 1'b0;
        return;
      end
      if (response_taken) begin
        if (response != 2'b00) begin
          fail($sformatf("write to %h answered %b, not OKAY", address, response));
        end
        s_axi_bready = 1'b0;
        break;
      end
      if (response_delay > 0) begin
        response_delay--;
      end
    end
    write_busy = 1'b0;
    done = 1'b1;
  endtask

  // Read. Returns 0 if an AXI reset cut the transfer off.
  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit done);
    int     address_delay;
    int     response_delay;
    logic   reset_now;
    logic   address_taken;
    logic   data_taken;
    logic   [1:0] response;
    logic   [31:0] value;
    longint cycle_now;

    done = 1'b0;
    data = '0;
    if (random_state == 0) begin
      random_state = seed_state(seed, 64'd500);
    end
    while (read_busy) begin
      @(posedge s_axi_aclk);
    end
    read_busy = 1'b1;
    address_delay = random_below(3) == 0 ? random_below(3) : 0;
    response_delay = random_below(3);
    @(negedge clk);
    s_axi_araddr = address;

    // address
    forever begin
      s_axi_arvalid = address_delay == 0;
      @(posedge s_axi_aclk);
      reset_now = in_reset();
      address_taken = s_axi_arvalid && s_axi_arready;
      cycle_now = core_cycle;
      @(negedge clk);
      if (reset_now) begin
        s_axi_arvalid = 1'b0;
        read_busy = 1'b0;
        return;
      end
      if (address_taken) begin
        s_axi_arvalid = 1'b0;
        read_taken_cycle = cycle_now;
        break;
      end
      if (address_delay > 0) begin
        address_delay--;
      end
    end

    // data
    forever begin
      s_axi_rready = response_delay == 0;
      @(posedge s_axi_aclk);
      reset_now = in_reset();
      data_taken = s_axi_rvalid && s_axi_rready;
      response = s_axi_rresp;
      value = s_axi_rdata;
      @(negedge clk);
      if (reset_now) begin
        s_axi_rready = 1'b0;
        read_busy = 1'b0;
        return;
      end
      if (data_taken) begin
        if (response != 2'b00) begin
          fail($sformatf("read of %h answered %b, not OKAY", address, response));
        end
        data = value;
        s_axi_rready = 1'b0;
        break;
      end
      if (response_delay > 0) begin
        response_delay--;
      end
    end
    read_busy = 1'b0;
    done = 1'b1;
  endtask

  // Protocol and reset checks on the slave's outputs
  always @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn && reset_previous) begin
      reset_fall_edge = edge_count;
    end
    if (s_axi_aresetn && !reset_previous) begin
      reset_rise_edge = edge_count;
    end
    reset_previous = s_axi_aresetn;

    if (checking) begin
      // Assertion acts on the second edge after the pin and the outputs are
      // registered once more; release acts on the second edge after the pin, so the outputs may rise at the third.
      if ((!s_axi_aresetn && edge_count >= reset_fall_edge + 3) ||
          (s_axi_aresetn && edge_count <= reset_rise_edge + 1)) begin
        if (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid) begin
          fail($sformatf("AXI ready or valid high during the AXI reset (aw %b w %b b %b ar %b r %b)",
                         s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
        end
      end
      if (s_axi_aresetn && $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
        fail("AXI ready or valid unknown");
      end
      if (s_axi_aresetn && edge_count > reset_rise_edge + 2) begin
        if (bvalid_previous && !bready_previous && !s_axi_bvalid) begin
          fail("bvalid fell before the response was taken");
        end
        if (rvalid_previous && !rready_previous && (!s_axi_rvalid || s_axi_rdata != rdata_previous)) begin
          fail("rvalid fell or rdata changed before the read data was taken");
        end
        if ((s_axi_awvalid && s_axi_awready && !s_axi_wvalid) || (s_axi_wvalid && s_axi_wready && !s_axi_awvalid)) begin
          fail("write address or data taken alone; a write needs both in one cycle");
        end
        if (s_axi_bvalid && writes_outstanding == 0) begin
          fail("bvalid with no write outstanding");
        end
        if (s_axi_rvalid && reads_outstanding == 0) begin
          fail("rvalid with no read outstanding");
        end
      end
    end

    // count transfers in flight
    if (!s_axi_aresetn) begin
      writes_outstanding = 0;
      reads_outstanding = 0;
    end else begin
      if (s_axi_awvalid && s_axi_awready) begin
        writes_outstanding++;
      end
      if (s_axi_bvalid && s_axi_bready && writes_outstanding > 0) begin
        writes_outstanding--;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        reads_outstanding++;
      end
      if (s_axi_rvalid && s_axi_rready && reads_outstanding > 0) begin
        reads_outstanding--;
      end
    end
    bvalid_previous = s_axi_bvalid && s_axi_aresetn;
    rvalid_previous = s_axi_rvalid && s_axi_aresetn;
    bready_previous = s_axi_bready;
    rready_previous = s_axi_rready;
    rdata_previous = s_axi_rdata;
    edge_count++;
  end

endmodule
