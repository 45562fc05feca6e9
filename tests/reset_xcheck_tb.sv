// ---------------------------------------------------------------------------
// reset_xcheck_tb.sv  Unknown control outputs after each reset
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_xcheck_tb;

  import lovage_pkg::*;

  localparam realtime     RESET_LENGTH  = 10ns;
  localparam realtime     CORE_HALF     = 0.3125ns;
  localparam realtime     FABRIC_HALF   = 1.25ns;
  localparam realtime     FABRIC_OFFSET = 0.37ns;
  localparam realtime     DRIVE_DELAY   = 0.2ns;
  localparam logic [31:0] ID_VALUE      = 32'h4C41_4743;
  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_STATUS   = 12'h004;
  localparam int          BUS_LIMIT     = 200;
  localparam int          PHASE_SAMPLES = 80;
  localparam int          ERROR_LIMIT   = 20;
  localparam int          READY_EDGE    = 3;
  localparam int          READ_EDGE     = 5;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  logic clk_core   = 1'b0;
  logic clk_fabric = 1'b0;

  always #(CORE_HALF) clk_core = !clk_core;

  initial begin
    #(FABRIC_OFFSET);
    forever #(FABRIC_HALF) clk_fabric = !clk_fabric;
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic                   rst_core_n   = 1'b1;
  logic                   rst_fabric_n = 1'b1;
  logic [95:0]            smp_data  [3];
  logic                   smp_valid [3];
  logic [23:0]            gain_code   [3];
  logic                   gain_update [3];
  logic [63:0]            res_data    [3];
  logic                   res_valid   [3];
  logic                   res_ready   [3];
  logic                   ahb_hsel     = 1'b0;
  logic [11:0]            ahb_haddr    = '0;
  logic [1:0]             ahb_htrans   = '0;
  logic                   ahb_hwrite   = 1'b0;
  logic [31:0]            ahb_hwdata   = '0;
  logic [31:0]            ahb_hrdata;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   test_mode    = 1'b0;

  initial begin
    if ($test$plusargs("test_mode"))
      test_mode = 1'b1;
  end

  initial begin
    for (int link = 0; link < 3; link++) begin
      smp_data[link]  = '0;
      smp_valid[link] = 1'b0;
      res_ready[link] = 1'b0;
    end
  end

  // Ready changes every cycle, so that a slot with no reset keeps its state
  always @(posedge clk_core) begin
    #(0.1ns);
    for (int link = 0; link < 3; link++)
      res_ready[link] = 1'($urandom);
  end

  lovage_agc dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .smp0_data     (smp_data[0]),
    .smp0_valid    (smp_valid[0]),
    .gain0_code    (gain_code[0]),
    .gain0_update  (gain_update[0]),
    .res0_data     (res_data[0]),
    .res0_valid    (res_valid[0]),
    .res0_ready    (res_ready[0]),
    .smp1_data     (smp_data[1]),
    .smp1_valid    (smp_valid[1]),
    .gain1_code    (gain_code[1]),
    .gain1_update  (gain_update[1]),
    .res1_data     (res_data[1]),
    .res1_valid    (res_valid[1]),
    .res1_ready    (res_ready[1]),
    .smp2_data     (smp_data[2]),
    .smp2_valid    (smp_valid[2]),
    .gain2_code    (gain_code[2]),
    .gain2_update  (gain_update[2]),
    .res2_data     (res_data[2]),
    .res2_valid    (res_valid[2]),
    .res2_ready    (res_ready[2]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Output checks
  // ---------------------------------------------------------------------------
  // Outputs are sampled at the falling edges, away from every update. A
  // domain is judged from the first release of its reset on, and the core
  // only once the fabric has been reset too. A bus state machine that was
  // never reset stays unknown in four states and posts unknown writes into
  // the core, although every value of it returns to idle during a core reset.
  int  errors        = 0;
  bit  core_judged   = 0;
  bit  fabric_judged = 0;
  int  core_checks   = 0;
  int  fabric_checks = 0;
  int  gain_updates  = 0;

  // An unknown bus stalls every later transfer for BUS_LIMIT cycles, so the
  // run stops at the error limit.
  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $error("XCHECK FAIL with %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  always @(negedge clk_core) begin
    if (core_judged) begin
      core_checks++;
      for (int link = 0; link < 3; link++) begin
        if ($isunknown(gain_update[link]))
          fail($sformatf("gain%0d_update is %b", link, gain_update[link]));
        if ($isunknown(gain_code[link]))
          fail($sformatf("gain%0d_code is %h", link, gain_code[link]));
        if ($isunknown(res_valid[link]))
          fail($sformatf("res%0d_valid is %b", link, res_valid[link]));
        gain_updates += int'(gain_update[link] === 1'b1);
      end
    end
  end

  always @(negedge clk_fabric) begin
    if (fabric_judged) begin
      fabric_checks++;
      if ($isunknown(ahb_hreadyout))
        fail($sformatf("ahb_hreadyout is %b", ahb_hreadyout));
      if ($isunknown(ahb_hresp))
        fail($sformatf("ahb_hresp is %b", ahb_hresp));
    end
  end

  // ---------------------------------------------------------------------------
  // Bus response without a transfer
  // ---------------------------------------------------------------------------
  // From the third fabric edge after rst_fabric_n falls, ahb_hreadyout is 1
  // and ahb_hresp 0 in every cycle that is not the data phase of a transfer.
  // In test mode this holds from the first edge, except after a power-on
  // fall. The bench starts no transfer near a fall, so none ends its
  // address phase in reset.
  int ready_edge       = READY_EDGE;
  bit fabric_fell      = 0;
  bit data_phase       = 0;
  int edges_after_fall = 0;
  int edges_after_rise = 0;
  int idle_checks      = 0;

  always @(negedge rst_fabric_n) begin
    fabric_fell      = 1;
    edges_after_fall = 0;
  end

  always @(posedge rst_fabric_n)
    edges_after_rise = 0;

  always @(posedge clk_fabric) begin
    edges_after_fall++;
    edges_after_rise++;
  end

  always @(negedge clk_fabric) begin
    if (fabric_fell && edges_after_fall >= ready_edge && !data_phase) begin
      idle_checks++;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("no transfer, but ahb_hreadyout %b and ahb_hresp %b at fabric edge %0d after the fall",
                       ahb_hreadyout, ahb_hresp, edges_after_fall));
    end
    if (ahb_hreadyout === 1'b1)
      data_phase = ahb_hsel && ahb_htrans[1];
  end

  // ---------------------------------------------------------------------------
  // Register bus
  // ---------------------------------------------------------------------------
  task automatic wait_ready(string phase, output bit ok);
    int waited;
    waited = 0;
    ok = 1;
    do begin
      @(posedge clk_fabric);
      waited++;
      if (waited > BUS_LIMIT) begin
        fail($sformatf("%s phase: ahb_hreadyout is %b for %0d cycles", phase, ahb_hreadyout, BUS_LIMIT));
        ok = 0;
        return;
      end
    end while (ahb_hreadyout !== 1'b1);
  endtask

  task automatic bus_transfer(bit write, logic [11:0] address, logic [31:0] wdata,
                              output logic [31:0] rdata, output logic resp, output int address_edge);
    bit ok;
    rdata        = 'x;
    resp         = 'x;
    address_edge = 0;
    #(DRIVE_DELAY);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    wait_ready("address", ok);
    if (!ok)
      return;
    #(DRIVE_DELAY);
    address_edge = edges_after_rise;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    wait_ready("data", ok);
    if (!ok)
      return;
    rdata = ahb_hrdata;
    resp  = ahb_hresp;
  endtask

  // A nonzero edge is where the address phase must end, counted in fabric
  // edges after the last rise of rst_fabric_n.
  task automatic read_id(int edge_expected);
    logic [31:0] value;
    logic        resp;
    int          edge_seen;
    bus_transfer(0, ADDR_ID, '0, value, resp, edge_seen);
    $display("NOTE  %0.3f ns: ID read with address phase at fabric edge %0d after the rise gives %h, response %b",
             $realtime, edge_seen, value, resp);
    if (edge_expected != 0 && edge_seen != edge_expected)
      fail($sformatf("ID read address phase ends at fabric edge %0d after the rise, expected %0d",
                     edge_seen, edge_expected));
    if ($isunknown(value) || $isunknown(resp))
      fail($sformatf("ID read gives ahb_hrdata %h, ahb_hresp %b", value, resp));
    else if (value !== ID_VALUE || resp !== 1'b0)
      fail($sformatf("ID read gives %h with response %b, expected %h", value, resp, ID_VALUE));
  endtask

  task automatic wait_core_ready();
    logic [31:0] value;
    logic        resp;
    int          edge_seen;
    for (int i = 0; i < 40; i++) begin
      bus_transfer(0, ADDR_STATUS, '0, value, resp, edge_seen);
      if (resp === 1'b0 && value[0] === 1'b0)
        return;
    end
    fail("CORE_IN_RESET does not clear");
  endtask

  task automatic enable_links();
    logic [31:0] value;
    logic        resp;
    int          edge_seen;
    for (int link = 0; link < 3; link++) begin
      bus_transfer(1, 12'(32'h100 * (link + 1)), 32'h1, value, resp, edge_seen);
      if (resp !== 1'b0)
        fail($sformatf("LINK_CTRL write of link %0d gives response %b", link, resp));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sample traffic
  // ---------------------------------------------------------------------------
  // Strobes every 20 cycles with full-scale random samples, so that clip and
  // power steps move the gain codes while the buffers still hold unknown words.
  bit traffic = 0;

  initial begin
    forever begin
      repeat (20) @(posedge clk_core);
      #(0.1ns);
      for (int link = 0; link < 3; link++) begin
        smp_data[link]  = {$urandom, $urandom, $urandom};
        smp_valid[link] = traffic;
      end
      @(posedge clk_core);
      #(0.1ns);
      for (int link = 0; link < 3; link++)
        smp_valid[link] = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Reset steps
  // ---------------------------------------------------------------------------
  // A power-on reset is low before the first clock edge and lasts
  // RESET_LENGTH from the first fabric edge.
  task automatic pulse(string which, bit power_on);
    if (!power_on)
      #(0.43ns);
    $display("NOTE  %0.3f ns: %s reset for %0.1f ns%s, test_mode %b", $realtime, which, RESET_LENGTH,
             power_on ? " from power-on" : "", test_mode);
    if (which != "fabric")
      rst_core_n = 1'b0;
    if (which != "core") begin
      rst_fabric_n     = 1'b0;
      fabric_fell      = 1;
      edges_after_fall = 0;
      ready_edge = (test_mode && !power_on) ? 1 : READY_EDGE;
    end
    if (power_on)
      @(posedge clk_fabric);
    #(RESET_LENGTH);
    rst_core_n   = 1'b1;
    rst_fabric_n = 1'b1;
    if (which != "core")
      fabric_judged = 1;
    if (which != "fabric" && fabric_judged)
      core_judged = 1;
  endtask

  // The first read is driven after the fourth fabric edge, so that its
  // address phase ends at the fifth.
  task automatic after_release(string which);
    repeat (READ_EDGE - 1) @(posedge clk_fabric);
    if (fabric_judged)
      read_id(which == "core" ? 0 : READ_EDGE);
    if (core_judged && fabric_judged) begin
      wait_core_ready();
      if (which != "fabric")
        enable_links();
      read_id(0);
    end
    repeat (PHASE_SAMPLES * 20) @(posedge clk_core);
  endtask

  initial begin
    string order;
    string steps [$];
    int    start;
    int    lead;

    if (!$value$plusargs("order=%s", order))
      order = "both,core,fabric";
    if (!$value$plusargs("lead=%d", lead))
      lead = 20;
    start = 0;
    for (int i = 0; i <= order.len(); i++) begin
      if (i == order.len() || order[i] == ",") begin
        steps.push_back(order.substr(start, i - 1));
        start = i + 1;
      end
    end

    // Unknown state with running clocks before the first reset. The fabric
    // reset synchronizer releases within five edges and the bus state machine
    // then leaves any power-up state, so a lead of one edge lets the resets
    // fall while the power-up state still holds. A lead of zero is a power-on
    // reset, low before the first edge of either clock.
    repeat (lead) @(posedge clk_fabric);
    foreach (steps[i]) begin
      if (steps[i] != "both" && steps[i] != "core" && steps[i] != "fabric") begin
        fail($sformatf("unknown step %s", steps[i]));
        break;
      end
      pulse(steps[i], i == 0 && lead == 0);
      traffic = core_judged && fabric_judged;
      after_release(steps[i]);
    end

    $display("NOTE  order %s after %0d fabric edges, test_mode %b, %0d core and %0d fabric cycles checked, %0d idle bus cycles, %0d gain updates",
             order, lead, test_mode, core_checks, fabric_checks, idle_checks, gain_updates);
    if (core_checks == 0 || fabric_checks == 0 || idle_checks == 0)
      fail("a domain was never checked");
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL with %0d errors", errors);
    $finish;
  end

endmodule
