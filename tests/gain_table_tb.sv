// ---------------------------------------------------------------------------
// gain_table_tb.sv  Gain-table writes against idle chains
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module gain_table_tb;

  import lovage_pkg::*;

  localparam realtime     RESET_LENGTH  = 20ns;
  localparam realtime     CORE_HALF     = 0.3125ns;
  localparam realtime     FABRIC_HALF   = 1.25ns;
  localparam realtime     FABRIC_OFFSET = 0.37ns;
  localparam realtime     DRIVE_DELAY   = 0.2ns;
  localparam int          BUS_LIMIT     = 200;
  localparam int          SPACING       = 20;
  localparam int          WINDOW        = 32;
  localparam int          GAIN_LATENCY  = 8;
  localparam logic [11:0] ADDR_STATUS   = 12'h004;
  localparam logic [11:0] BASE          = 12'h100;
  localparam logic [11:0] LINK_CTRL     = BASE + 12'h000;
  localparam logic [11:0] DETECT_CONFIG = BASE + 12'h00C;
  localparam logic [11:0] HOLD_CONFIG   = BASE + 12'h014;
  localparam logic [11:0] GAIN_STATUS   = BASE + 12'h020;
  localparam logic [11:0] GAIN_TABLE    = BASE + 12'h080;

  // Sample amplitudes (I = Q) and their log power L over one window
  localparam int CLIP   = 2047;
  localparam int LEVEL  = 512;     // L = 96, the default target
  localparam int HIGH   = 1024;    // L = 104, power step of -2
  localparam int LOW    = 256;     // L = 88, power step of +2

  localparam logic [5:0] DEFAULT_CODE = 6'd48;
  localparam logic [5:0] NEW_CODE     = 6'd21;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  logic clk_core   = 1'b0;
  logic clk_fabric = 1'b0;
  int   cycle      = 0;

  always #(CORE_HALF) clk_core = !clk_core;

  initial begin
    #(FABRIC_OFFSET);
    forever #(FABRIC_HALF) clk_fabric = !clk_fabric;
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic                   rst_core_n   = 1'b1;
  logic                   rst_fabric_n = 1'b1;
  logic [95:0]            smp_data  [3] = '{default: '0};
  logic                   smp_valid [3] = '{default: 1'b0};
  logic [23:0]            gain_code   [3];
  logic                   gain_update [3];
  logic [63:0]            res_data    [3];
  logic                   res_valid   [3];
  logic                   ahb_hsel     = 1'b0;
  logic [11:0]            ahb_haddr    = '0;
  logic [1:0]             ahb_htrans   = '0;
  logic                   ahb_hwrite   = 1'b0;
  logic [31:0]            ahb_hwdata   = '0;
  logic [31:0]            ahb_hrdata;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic [SCAN_CHAINS-1:0] scan_out;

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
    .res0_ready    (1'b1),
    .smp1_data     (smp_data[1]),
    .smp1_valid    (smp_valid[1]),
    .gain1_code    (gain_code[1]),
    .gain1_update  (gain_update[1]),
    .res1_data     (res_data[1]),
    .res1_valid    (res_valid[1]),
    .res1_ready    (1'b1),
    .smp2_data     (smp_data[2]),
    .smp2_valid    (smp_valid[2]),
    .gain2_code    (gain_code[2]),
    .gain2_update  (gain_update[2]),
    .res2_data     (res_data[2]),
    .res2_valid    (res_valid[2]),
    .res2_ready    (1'b1),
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
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // The pin stage of release 1.2 adds one cycle (+gain_latency=9).
  int gain_latency = GAIN_LATENCY;

  initial begin
    void'($value$plusargs("gain_latency=%d", gain_latency));
  end

  // ---------------------------------------------------------------------------
  // Gain port checks
  // ---------------------------------------------------------------------------
  // Each code change of link 0 is planned by sample number and falls due
  // gain_latency cycles after that sample's strobe. Ports are sampled at the
  // falling edges, and a wrong code is reported where it starts. Links 1 and
  // 2 stay disabled at the default.
  typedef struct {
    int         sample;
    int         chain;
    logic [5:0] code;
    string      reason;
  } planned_t;

  typedef struct {
    int         due;
    int         chain;
    logic [5:0] code;
    string      reason;
  } change_t;

  int          errors   = 0;
  bit          judged   = 0;
  int          updates  = 0;
  planned_t    planned [$];
  change_t     changes [$];
  logic [23:0] expected = {4{DEFAULT_CODE}};
  bit          wrong [CHAINS] = '{default: 1'b0};

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void plan(int sample, int chain, logic [5:0] code, string reason);
    planned.push_back('{sample: sample, chain: chain, code: code, reason: reason});
  endfunction

  always @(negedge clk_core) begin
    logic [23:0] previous;

    if (judged) begin
      previous = expected;
      while (changes.size() > 0 && changes[0].due <= cycle) begin
        if (changes[0].due < cycle)
          fail($sformatf("change of chain %0d (%s) scheduled in the past", changes[0].chain,
                         changes[0].reason));
        expected[6*changes[0].chain +: 6] = changes[0].code;
        void'(changes.pop_front());
      end

      for (int c = 0; c < CHAINS; c++) begin
        if (gain_code[0][6*c +: 6] !== expected[6*c +: 6] && !wrong[c])
          fail($sformatf("chain %0d code %0d, expected %0d", c, gain_code[0][6*c +: 6],
                         expected[6*c +: 6]));
        wrong[c] = gain_code[0][6*c +: 6] !== expected[6*c +: 6];
      end
      if (gain_update[0] !== (expected != previous))
        fail($sformatf("gain0_update is %b while the expected code %s", gain_update[0],
                       (expected != previous) ? "changes" : "holds"));
      updates += int'(gain_update[0] === 1'b1);

      for (int link = 1; link < 3; link++)
        if (gain_code[link] !== {4{DEFAULT_CODE}} || gain_update[link] !== 1'b0)
          fail($sformatf("disabled link %0d shows code %h, update %b", link, gain_code[link],
                         gain_update[link]));
    end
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
                              output logic [31:0] rdata);
    bit ok;
    rdata = 'x;
    #(DRIVE_DELAY);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    wait_ready("address", ok);
    if (!ok)
      return;
    #(DRIVE_DELAY);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    wait_ready("data", ok);
    if (!ok)
      return;
    rdata = ahb_hrdata;
    if (ahb_hresp !== 1'b0)
      fail($sformatf("%s of %h gives ahb_hresp %b", write ? "write" : "read", address, ahb_hresp));
  endtask

  // Writes are applied in order, so the read back returns only after the
  // core holds the written value.
  task automatic write_applied(logic [11:0] address, logic [31:0] value, logic [31:0] mask);
    logic [31:0] rdata;
    bus_transfer(1, address, value, rdata);
    bus_transfer(0, address, '0, rdata);
    if (rdata !== (value & mask))
      fail($sformatf("register %h reads %h after a write of %h", address, rdata, value & mask));
  endtask

  task automatic check_indexes(int index [CHAINS]);
    logic [31:0] rdata;
    bus_transfer(0, GAIN_STATUS, '0, rdata);
    $display("NOTE  cycle %0d: GAIN_STATUS %h, gain0_code %h", cycle, rdata, gain_code[0]);
    for (int c = 0; c < CHAINS; c++)
      if (rdata[8*c +: 5] !== 5'(index[c]))
        fail($sformatf("chain %0d index %0d, expected %0d", c, rdata[8*c +: 5], index[c]));
  endtask

  // ---------------------------------------------------------------------------
  // Sample port
  // ---------------------------------------------------------------------------
  int sample = 0;

  // One strobe on link 0 with I = Q = amplitude on each chain. The changes
  // planned for the sample are scheduled from the cycle of its strobe.
  task automatic send(int amplitude [CHAINS]);
    int strobe;
    repeat (SPACING - 1) @(posedge clk_core);
    #(0.1ns);
    for (int c = 0; c < CHAINS; c++)
      smp_data[0][24*c +: 24] = {12'(amplitude[c]), 12'(amplitude[c])};
    smp_valid[0] = 1'b1;
    @(negedge clk_core);
    strobe = cycle;
    @(posedge clk_core);
    #(0.1ns);
    smp_valid[0] = 1'b0;
    while (planned.size() > 0 && planned[0].sample == sample) begin
      changes.push_back('{due: strobe + gain_latency, chain: planned[0].chain, code: planned[0].code,
                          reason: planned[0].reason});
      void'(planned.pop_front());
    end
    sample++;
  endtask

  task automatic send_window(int amplitude [CHAINS]);
    if (sample % WINDOW != 0)
      fail($sformatf("window starts at sample %0d", sample));
    repeat (WINDOW)
      send(amplitude);
  endtask

  task automatic wait_changes();
    if (planned.size() > 0)
      fail($sformatf("change of chain %0d (%s) planned for sample %0d, not sent", planned[0].chain,
                     planned[0].reason, planned[0].sample));
    planned.delete();
    while (changes.size() > 0)
      @(posedge clk_core);
    repeat (2) @(posedge clk_core);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    logic [31:0] rdata;

    // Both resets, then the core's release
    repeat (8) @(posedge clk_fabric);
    rst_core_n   = 1'b0;
    rst_fabric_n = 1'b0;
    #(RESET_LENGTH);
    rst_core_n   = 1'b1;
    rst_fabric_n = 1'b1;
    repeat (8) @(posedge clk_fabric);
    judged = 1;
    for (int i = 0; i < 40; i++) begin
      bus_transfer(0, ADDR_STATUS, '0, rdata);
      if (rdata[0] === 1'b0)
        break;
    end
    if (rdata[0] !== 1'b0)
      fail("CORE_IN_RESET does not clear");

    // Detection off, a hold of one window, and index 24 rewritten while every
    // chain uses it
    write_applied(DETECT_CONFIG, 32'hFFFF_0208, 32'hFFFF_0F1F);
    write_applied(HOLD_CONFIG, 32'h0000_0001, 32'h0000_0FFF);
    write_applied(GAIN_TABLE + 12'(4 * 24), 32'(NEW_CODE), 32'h0000_003F);
    write_applied(LINK_CTRL, 32'h1, 32'h1);
    check_indexes('{24, 24, 24, 24});

    // Window 0: chain 0 clips at its fourth sample and steps to index 18,
    // while chains 1 to 3 keep index 24 and the old code
    plan(3, 0, 6'd36, "clip step to 18");
    send_window('{CLIP, LEVEL, LEVEL, LEVEL});
    wait_changes();

    // Window 1: chain 1 steps to index 22
    plan(63, 1, 6'd44, "power step to 22");
    send_window('{LEVEL, HIGH, LEVEL, LEVEL});
    wait_changes();

    // Window 2: chain 1 steps back to index 24 and takes the new code
    plan(95, 1, NEW_CODE, "power step back to 24");
    send_window('{LEVEL, LOW, LEVEL, LEVEL});
    wait_changes();
    check_indexes('{18, 24, 24, 24});

    // Windows 3 to 5 with detection on. Windows 3 and 4 detect, window 4
    // locks, and the end of window 5 returns every chain to index 24.
    write_applied(DETECT_CONFIG, 32'h0010_0208, 32'hFFFF_0F1F);
    plan(191, 0, NEW_CODE, "return to LISTEN");
    plan(191, 2, NEW_CODE, "return to LISTEN");
    plan(191, 3, NEW_CODE, "return to LISTEN");
    for (int w = 3; w <= 5; w++)
      send_window('{LEVEL, LEVEL, LEVEL, LEVEL});
    wait_changes();
    check_indexes('{24, 24, 24, 24});

    // Two more windows with no change
    for (int w = 6; w <= 7; w++)
      send_window('{LEVEL, LEVEL, LEVEL, LEVEL});
    repeat (4 * gain_latency) @(posedge clk_core);

    $display("NOTE  %0d samples, %0d gain updates seen", sample, updates);
    if (updates != 4)
      fail($sformatf("%0d gain updates, expected 4", updates));
    if (errors == 0)
      $display("GAIN TABLE PASS");
    else
      $error("GAIN TABLE FAIL with %0d errors", errors);
    $finish;
  end

  // Bound on the whole run
  initial begin
    #(200us);
    fail("time-out");
    $error("GAIN TABLE FAIL with %0d errors", errors);
    $finish;
  end

endmodule
