// Four-state reset check of zrwa_top: no unknown control output after reset
`timescale 1ns/1ps
module xcheck_tb;

  logic         core_clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [127:0] cmd_data = '0;
  logic         rsp_valid;
  logic         rsp_ready = 1'b0;
  logic [95:0]  rsp_data;
  logic         cpy_valid;
  logic         cpy_ready = 1'b0;
  logic [127:0] cpy_data;
  logic         fcmp_valid = 1'b0;
  logic         fcmp_ready;
  logic [31:0]  fcmp_data = '0;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [11:0]  axil_awaddr = '0;
  logic [2:0]   axil_awprot = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_bvalid;
  logic         axil_bready = 1'b0;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [11:0]  axil_araddr = '0;
  logic [2:0]   axil_arprot = '0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b0;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  zrwa_top dut (.*);

  // Clocks, axi_clk rising with every second core_clk rising edge
  initial begin
    #5;
    forever begin
      core_clk = 1'b1;
      #5;
      core_clk = 1'b0;
      #5;
    end
  end

  initial begin
    #5;
    forever begin
      axi_clk = 1'b1;
      #10;
      axi_clk = 1'b0;
      #10;
    end
  end

  // Control outputs and the domain whose reset closes them
  localparam int OUTPUTS = 11;
  function automatic bit axi_domain(int index);
    return index >= 4;
  endfunction

  function automatic string name_of(int index);
    case (index)
      0: return "cmd_ready";
      1: return "rsp_valid";
      2: return "cpy_valid";
      3: return "fcmp_ready";
      4: return "axil_awready";
      5: return "axil_wready";
      6: return "axil_bvalid";
      7: return "axil_arready";
      8: return "axil_rvalid";
      9: return "axil_bresp (bvalid high)";
      default: return "axil_rresp (rvalid high)";
    endcase
  endfunction

  function automatic logic [1:0] control(int index);
    case (index)
      0: return {1'b1, cmd_ready};
      1: return {1'b1, rsp_valid};
      2: return {1'b1, cpy_valid};
      3: return {1'b1, fcmp_ready};
      4: return {1'b1, axil_awready};
      5: return {1'b1, axil_wready};
      6: return {1'b1, axil_bvalid};
      7: return {1'b1, axil_arready};
      8: return {1'b1, axil_rvalid};
      9: return {axil_bvalid === 1'b1, ^axil_bresp};
      default: return {axil_rvalid === 1'b1, ^axil_rresp};
    endcase
  endfunction

  // Cycles counted in core_clk, sampled at the falling edge
  int cycle = 0;
  int core_release = -1;
  int axi_release = -1;
  int checked [OUTPUTS];
  int unknown [OUTPUTS];
  int first_known [OUTPUTS];
  int first_unknown [OUTPUTS];
  int scan_unknown = 0;

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      checked[index] = 0;
      unknown[index] = 0;
      first_known[index] = -1;
      first_unknown[index] = -1;
    end
  end

  always @(negedge core_clk) begin
    logic [1:0] sample;
    int release_cycle;
    cycle <= cycle + 1;
    for (int index = 0; index < OUTPUTS; index++) begin
      sample = control(index);
      if (first_known[index] < 0 && sample[0] !== 1'bx && sample[0] !== 1'bz && index < 9) begin
        first_known[index] = cycle;
      end
      release_cycle = axi_domain(index) ? axi_release : core_release;
      if (release_cycle >= 0 && cycle > release_cycle && sample[1]) begin
        checked[index]++;
        if (sample[0] === 1'bx || sample[0] === 1'bz) begin
          unknown[index]++;
          if (first_unknown[index] < 0) begin
            first_unknown[index] = cycle;
          end
        end
      end
    end
    if (core_release >= 0 && cycle > core_release && ^scan_out === 1'bx) begin
      scan_unknown++;
    end
  end

  // Resets at their minimum length: four edges of their own clock
  task automatic core_reset();
    if (core_rst_n) begin
      @(posedge core_clk);
      #1 core_rst_n = 1'b0;
    end
    repeat (4) @(posedge core_clk);
    #1 core_rst_n = 1'b1;
    core_release = cycle;
    $display("core reset released after cycle %0d", cycle);
  endtask

  task automatic axi_reset();
    if (axi_rst_n) begin
      @(posedge axi_clk);
      #1 axi_rst_n = 1'b0;
    end
    repeat (4) @(posedge axi_clk);
    #1 axi_rst_n = 1'b1;
    axi_release = cycle;
    $display("AXI reset released after cycle %0d", cycle);
  endtask

  // Traffic counts
  int commands = 0;
  int responses = 0;
  int copies = 0;
  int completions = 0;
  int writes = 0;
  int reads = 0;

  always @(posedge core_clk) begin
    commands <= commands + (cmd_valid & cmd_ready === 1'b1);
    responses <= responses + (rsp_valid === 1'b1 & rsp_ready);
    copies <= copies + (cpy_valid === 1'b1 & cpy_ready);
    completions <= completions + (fcmp_valid & fcmp_ready === 1'b1);
  end

  always @(posedge axi_clk) begin
    writes <= writes + (axil_bvalid === 1'b1 & axil_bready);
    reads <= reads + (axil_rvalid === 1'b1 & axil_rready);
  end

  // Command processor: each command held until taken
  task automatic command(logic [3:0] opcode, logic [15:0] tag, logic [107:0] payload);
    #1;
    cmd_valid = 1'b1;
    cmd_data = {opcode, tag, payload};
    do @(posedge core_clk); while (cmd_ready !== 1'b1);
    #1 cmd_valid = 1'b0;
    cmd_data = '0;
  endtask

  function automatic logic [107:0] update(logic [8:0] zone, logic [5:0] sector, logic [1:0] write_tag);
    return {90'b0, write_tag, 1'b0, zone, sector};
  endfunction

  function automatic logic [15:0] lane(logic [8:0] zone, logic [5:0] sector);
    return {1'b1, zone, sector};
  endfunction

  task automatic traffic(int round);
    command(4'h2, 16'(round * 16 + 1), update(9'(5 + round), 6'd3, 2'd1));
    command(4'h2, 16'(round * 16 + 2), update(9'(6 + round), 6'd9, 2'd2));
    command(4'h2, 16'(round * 16 + 3), update(9'(5 + round), 6'd4, 2'd3));
    command(4'h1, 16'(round * 16 + 4), {44'b0, 16'b0, 16'b0, lane(9'(6 + round), 6'd9), lane(9'(5 + round), 6'd3)});
    command(4'h1, 16'(round * 16 + 5), 108'b0);
    command(4'h7, 16'(round * 16 + 6), 108'b0);
    repeat (20) @(posedge core_clk);
    command(4'h3, 16'(round * 16 + 7), {93'b0, 9'(5 + round), 6'b0});
    command(4'h1, 16'(round * 16 + 8), {44'b0, 16'b0, 16'b0, 16'b0, lane(9'(5 + round), 6'd4)});
  endtask

  // Host response port: ready low for a while after every core reset,
  // then toggled
  integer seed = 7;
  always @(posedge core_clk) begin
    #1;
    if (!core_rst_n || cycle < core_release + 12) begin
      rsp_ready = 1'b0;
      cpy_ready = 1'b0;
    end else begin
      rsp_ready = ($random(seed) % 4) != 0;
      cpy_ready = ($random(seed) % 3) != 0;
    end
  end

  // Flash write path: a completion some cycles after each last descriptor
  int complete_at = -1;
  logic [8:0] complete_zone;
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      complete_at <= -1;
    end else if (cpy_valid === 1'b1 && cpy_ready && cpy_data[108]) begin
      complete_at <= cycle + 10;
      complete_zone <= cpy_data[127:119];
    end
  end

  logic taken;
  always @(posedge core_clk) begin
    taken = fcmp_valid && fcmp_ready === 1'b1;
    #1;
    if (!core_rst_n) begin
      fcmp_valid = 1'b0;
    end else if (complete_at >= 0 && cycle == complete_at) begin
      fcmp_valid = 1'b1;
      fcmp_data = {23'b0, complete_zone};
    end else if (taken) begin
      fcmp_valid = 1'b0;
      fcmp_data = '0;
    end
  end

  // AXI4-Lite master, one transaction at a time
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    @(posedge axi_clk);
    #1;
    axil_awvalid = 1'b1;
    axil_awaddr = address;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'hf;
    do @(posedge axi_clk); while (axil_awready !== 1'b1 && axi_rst_n);
    #1 axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    repeat (2) @(posedge axi_clk);
    #1 axil_bready = 1'b1;
    do @(posedge axi_clk); while (axil_bvalid !== 1'b1 && axi_rst_n);
    #1 axil_bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address);
    @(posedge axi_clk);
    #1;
    axil_arvalid = 1'b1;
    axil_araddr = address;
    do @(posedge axi_clk); while (axil_arready !== 1'b1 && axi_rst_n);
    #1 axil_arvalid = 1'b0;
    repeat (1) @(posedge axi_clk);
    #1 axil_rready = 1'b1;
    do @(posedge axi_clk); while (axil_rvalid !== 1'b1 && axi_rst_n);
    #1 axil_rready = 1'b0;
  endtask

  task automatic wait_ready(int limit);
    int waited = 0;
    while (cmd_ready !== 1'b1 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  // Sequence: both resets from power-up, idle, traffic, then each domain's
  // reset alone in the middle of traffic
  initial begin
    fork
      core_reset();
      axi_reset();
    join
    repeat (100) @(posedge core_clk);
    fork
      begin
        wait_ready(400);
        traffic(0);
      end
      begin
        axi_read(12'h000);
        axi_write(12'h008, 32'h1);
        axi_read(12'h010);
        axi_read(12'h100);
      end
    join
    repeat (150) @(posedge core_clk);

    fork
      begin
        traffic(1);
      end
      begin
        repeat (6) @(posedge core_clk);
        core_reset();
      end
      begin
        axi_read(12'h010);
      end
    join
    wait_ready(400);
    traffic(2);
    fork
      begin
        axi_write(12'h00c, 32'h3);
        axi_read(12'h014);
      end
      begin
        repeat (3) @(posedge axi_clk);
        axi_reset();
      end
    join
    axi_read(12'h000);
    axi_read(12'h020);
    traffic(3);
    repeat (200) @(posedge core_clk);
    report();
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("FAIL xcheck: no end after 20000 cycles");
    $finish;
  end

  // Edges of the output's own clock from the first reset, at which it was
  // first known (the falling edge after core_clk edge cycle + 1)
  function automatic string known_edge(int index);
    if (index >= 9 || first_known[index] < 0) begin
      return "-";
    end
    return $sformatf("%0d", axi_domain(index) ? (first_known[index] + 2) / 2 : first_known[index] + 1);
  endfunction

  function automatic string unknown_cycle(int index);
    if (first_unknown[index] < 0) begin
      return "-";
    end
    return $sformatf("cycle %0d", first_unknown[index]);
  endfunction

  task automatic report();
    int failures = 0;
    $display("%-26s %-6s %8s %8s %10s %14s  result", "output", "domain", "checked", "unknown", "known at",
             "first unknown");
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%-26s %-6s %8d %8d %10s %14s  %s", name_of(index), axi_domain(index) ? "axi" : "core",
               checked[index], unknown[index], known_edge(index),
               unknown_cycle(index),
               (unknown[index] == 0 && checked[index] > 0) ? "PASS" : "FAIL");
      failures += unknown[index] != 0 || checked[index] == 0;
    end
    $display("%-26s %-6s %8s %8d %10s %14s  %s", "scan_out", "core", "-", scan_unknown, "-", "-",
             scan_unknown == 0 ? "PASS" : "FAIL");
    failures += scan_unknown != 0;
    $display("%0d cycles; transfers: %0d commands, %0d responses, %0d copy descriptors, %0d completions, %0d AXI writes, %0d AXI reads",
             cycle, commands, responses, copies, completions, writes, reads);
    if (commands == 0 || responses == 0 || copies == 0 || completions == 0 || writes == 0 || reads == 0) begin
      $display("FAIL xcheck: traffic did not reach every port");
      failures++;
    end
    $display("%s xcheck zrwa_top", failures ? "FAIL" : "PASS");
  endtask

endmodule
