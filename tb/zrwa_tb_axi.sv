// AXI4-Lite master of the testbench, with its own response checks
module zrwa_tb_axi (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  int          random_percent,

  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic [2:0]  awprot,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  output logic [2:0]  arprot,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,

  output int          errors,
  output int          pushed,
  output int          finished,
  output int          aborted,
  output logic        active,
  output int          worst_reopen_edges
);

  typedef struct packed {
    logic [3:0]  op;
    logic        address_first;
    logic [11:0] address;
    logic [3:0]  strobe;
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic [31:0] mask;
  } request_t;

  localparam logic [3:0] OP_READ = 4'd0;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_WRITE_READ = 4'd2;

  request_t queue[$];
  request_t current;
  logic     busy;
  logic     want_b;
  logic     want_r;
  logic     got_b;
  logic     got_r;
  int       edge_count;
  int       write_edge;
  int       read_edge;
  int       data_delay;
  int       start_delay;
  int       release_edge;
  logic     measure_reopen;

  initial begin
    errors = 0;
    pushed = 0;
    finished = 0;
    aborted = 0;
    active = 1'b0;
    worst_reopen_edges = 0;
    busy = 1'b0;
    want_b = 1'b0;
    want_r = 1'b0;
    got_b = 1'b0;
    got_r = 1'b0;
    edge_count = 0;
    write_edge = 0;
    read_edge = 0;
    data_delay = 0;
    start_delay = 0;
    release_edge = -1;
    measure_reopen = 1'b0;
    current = '0;
    awvalid = 1'b0;
    awaddr = '0;
    awprot = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    arprot = '0;
    rready = 1'b0;
  end

  task automatic push(input logic [3:0] op, input logic address_first, input logic [11:0] address,
                      input logic [3:0] strobe, input logic [1:0] expect_bresp, input logic [1:0] expect_rresp,
                      input logic [31:0] write_data, input logic [31:0] expect_rdata, input logic [31:0] mask);
    request_t request;
    request.op = op;
    request.address_first = address_first;
    request.address = address;
    request.strobe = strobe;
    request.bresp = expect_bresp;
    request.rresp = expect_rresp;
    request.wdata = write_data;
    request.rdata = expect_rdata;
    request.mask = mask;
    queue.push_back(request);
    pushed = pushed + 1;
  endtask

  function automatic logic roll(int percent);
    return int'($urandom_range(99, 0)) < percent;
  endfunction

  always @(negedge axi_rst_n) begin
    measure_reopen = 1'b0;
  end

  always @(posedge axi_clk) begin
    edge_count = edge_count + 1;

    if (!axi_rst_n) begin
      // abandon the open transaction
      if (busy) begin
        aborted = aborted + 1;
        finished = finished + 1;
      end
      busy = 1'b0;
      active = 1'b0;
      awvalid <= 1'b0;
      wvalid <= 1'b0;
      arvalid <= 1'b0;
      bready <= 1'b0;
      rready <= 1'b0;
      release_edge = -1;
    end else begin
      // a request waiting at the release must be taken soon after it
      if (release_edge < 0) begin
        release_edge = edge_count - 1;
        measure_reopen = queue.size() > 0;
      end

      // handshakes at this edge
      if (awvalid && awready) begin
        awvalid <= 1'b0;
        write_edge = edge_count;
      end
      if (wvalid && wready) begin
        wvalid <= 1'b0;
      end
      if (arvalid && arready) begin
        arvalid <= 1'b0;
        read_edge = edge_count;
      end
      if (measure_reopen && ((arvalid && arready) || (awvalid && awready))) begin
        if (edge_count - release_edge > worst_reopen_edges) begin
          worst_reopen_edges = edge_count - release_edge;
        end
        if (edge_count - release_edge > 6) begin
          $display("ERROR %0t axi: request taken %0d edges after the AXI reset rose", $time,
                   edge_count - release_edge);
          errors = errors + 1;
        end
        measure_reopen = 1'b0;
      end
      if (bvalid && bready) begin
        if (!busy || !want_b || got_b) begin
          $display("ERROR %0t axi: B response with no write open", $time);
          errors = errors + 1;
        end else begin
          got_b = 1'b1;
          if (bresp != current.bresp) begin
            $display("ERROR %0t axi: write of 0x%03h answered %0d, expected %0d", $time, current.address, bresp,
                     current.bresp);
            errors = errors + 1;
          end
        end
      end
      if (rvalid && rready) begin
        if (!busy || !want_r || got_r) begin
          $display("ERROR %0t axi: R response with no read open", $time);
          errors = errors + 1;
        end else begin
          got_r = 1'b1;
          if (rresp != current.rresp || ((rdata ^ current.rdata) & current.mask) != 0) begin
            $display("ERROR %0t axi: read of 0x%03h gave %08h resp %0d, expected %08h resp %0d (mask %08h)", $time,
                     current.address, rdata, rresp, current.rdata, current.rresp, current.mask);
            errors = errors + 1;
          end
        end
      end

      // write and read together: the write goes first
      if (busy && current.op == OP_WRITE_READ && got_r && got_b && read_edge < write_edge) begin
        $display("ERROR %0t axi: read of 0x%03h served before the write waiting with it", $time, current.address);
        errors = errors + 1;
      end

      if (busy && (!want_b || got_b) && (!want_r || got_r)) begin
        busy = 1'b0;
        active = 1'b0;
        finished = finished + 1;
        start_delay = roll(random_percent) ? int'($urandom_range(6, 1)) : 0;
      end

      // late write data
      if (busy && data_delay > 0) begin
        data_delay = data_delay - 1;
        if (data_delay == 0) begin
          wvalid <= 1'b1;
        end
      end

      // response readiness
      bready <= busy && want_b && !got_b && !roll(random_percent);
      rready <= busy && want_r && !got_r && !roll(random_percent);

      // next transaction
      if (!busy && queue.size() > 0) begin
        if (start_delay > 0) begin
          start_delay = start_delay - 1;
        end else begin
          current = queue.pop_front();
          busy = 1'b1;
          active = 1'b1;
          got_b = 1'b0;
          got_r = 1'b0;
          write_edge = 0;
          read_edge = 0;
          want_b = current.op != OP_READ;
          want_r = current.op != OP_WRITE;
          awprot <= 3'($urandom_range(7, 0));
          arprot <= 3'($urandom_range(7, 0));
          if (want_b) begin
            awvalid <= 1'b1;
            awaddr <= current.address;
            wdata <= current.wdata;
            wstrb <= current.strobe;
            if (current.address_first) begin
              data_delay = 3;
            end else begin
              wvalid <= 1'b1;
            end
          end
          if (want_r) begin
            arvalid <= 1'b1;
            araddr <= current.address;
          end
        end
      end
    end
  end

endmodule
