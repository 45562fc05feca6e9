// ---------------------------------------------------------------------------
// scan_shift_tb.sv  Shift through every scan chain of the netlist
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam realtime PERIOD       = 10ns;
  localparam realtime DRIVE_TIME   = 1ns;
  localparam realtime SAMPLE_TIME  = 9ns;
  localparam int      PATTERN_BITS = 64;
  localparam int      MARKER_BITS  = 96;
  localparam int      PAYLOAD_BITS = PATTERN_BITS + MARKER_BITS;

  // ---------------------------------------------------------------------------
  // Device under test in shift mode
  // ---------------------------------------------------------------------------
  // Both clock ports carry the tester clock, which rises in the middle of
  // each period.
  logic                   tester_clock = 1'b0;
  logic [CHAIN_COUNT-1:0] scan_in      = '0;
  logic [CHAIN_COUNT-1:0] scan_out;
  logic [23:0]            gain_code   [3];
  logic                   gain_update [3];
  logic [63:0]            res_data    [3];
  logic                   res_valid   [3];
  logic [31:0]            ahb_hrdata;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;

  initial begin
    #(PERIOD / 2);
    forever begin
      tester_clock = 1'b1;
      #(PERIOD / 2);
      tester_clock = 1'b0;
      #(PERIOD / 2);
    end
  end

  lovage_agc dut (
    .clk_core      (tester_clock),
    .rst_core_n    (1'b1),
    .clk_fabric    (tester_clock),
    .rst_fabric_n  (1'b1),
    .smp0_data     (96'h0),
    .smp0_valid    (1'b0),
    .gain0_code    (gain_code[0]),
    .gain0_update  (gain_update[0]),
    .res0_data     (res_data[0]),
    .res0_valid    (res_valid[0]),
    .res0_ready    (1'b0),
    .smp1_data     (96'h0),
    .smp1_valid    (1'b0),
    .gain1_code    (gain_code[1]),
    .gain1_update  (gain_update[1]),
    .res1_data     (res_data[1]),
    .res1_valid    (res_valid[1]),
    .res1_ready    (1'b0),
    .smp2_data     (96'h0),
    .smp2_valid    (1'b0),
    .gain2_code    (gain_code[2]),
    .gain2_update  (gain_update[2]),
    .res2_data     (res_data[2]),
    .res2_valid    (res_valid[2]),
    .res2_ready    (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Payload per chain
  // ---------------------------------------------------------------------------
  // 0011 repeated, then a marker of random bits that differs from chain to
  // chain, so that a chain one flop short or long, or two chains swapped,
  // show as mismatches.
  logic [PAYLOAD_BITS-1:0] payload [CHAIN_COUNT];

  function automatic logic payload_bit(int chain, int index);
    if (index < 0 || index >= PAYLOAD_BITS)
      return 1'b0;
    return payload[chain][index];
  endfunction

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------
  // The bit driven in cycle u reaches the last flop at the edge of cycle
  // u + LENGTH - 1 and is read at the end of that cycle.
  initial begin
    int longest;
    int cycles;
    int errors;
    int mismatches [CHAIN_COUNT];
    int first_bad  [CHAIN_COUNT];

    errors  = 0;
    longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      for (int index = 0; index < PATTERN_BITS; index++)
        payload[chain][index] = (index % 4) >= 2;
      for (int index = PATTERN_BITS; index < PAYLOAD_BITS; index++)
        payload[chain][index] = 1'($urandom);
      mismatches[chain] = 0;
      first_bad[chain]  = -1;
    end
    cycles = longest + PAYLOAD_BITS + 4;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(DRIVE_TIME);
      for (int chain = 0; chain < CHAIN_COUNT; chain++)
        scan_in[chain] = payload_bit(chain, cycle);
      #(SAMPLE_TIME - DRIVE_TIME);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int   index;
        logic expected;
        index = cycle - CHAIN_LENGTH[chain] + 1;
        if (index < 0 || index >= PAYLOAD_BITS)
          continue;
        expected = payload_bit(chain, index) ^ OUT_INVERTED[chain];
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (first_bad[chain] < 0)
            first_bad[chain] = index;
        end
      end
      #(PERIOD - SAMPLE_TIME);
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain %2d  length %3d  inverted %0d  %3d of %0d payload bits wrong%s", chain,
               CHAIN_LENGTH[chain], OUT_INVERTED[chain], mismatches[chain], PAYLOAD_BITS,
               first_bad[chain] < 0 ? "" : $sformatf(", first at bit %0d", first_bad[chain]));
      if (mismatches[chain] != 0)
        errors++;
    end
    if (errors == 0)
      $display("SCAN SHIFT PASS  %0d chains, %0d shift cycles", CHAIN_COUNT, cycles);
    else
      $error("SCAN SHIFT FAIL  %0d of %0d chains broken", errors, CHAIN_COUNT);
    $finish;
  end

endmodule
