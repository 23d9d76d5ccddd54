`timescale 1ns / 1ps

module scan_shift_tb;

  // chain table and clock list of the netlist under test
  `include "scan_chains.svh"

  localparam int PORT_WIDTH = CHAIN_COUNT;
  localparam int CHECKED_BITS = 256;

  // Each clock runs 1 ns slower than the one before, so that a chain that
  // shifted on another clock than the traced one would fail the compare.
  localparam real HALF_PERIOD = 5.0;

  bit [CLOCK_COUNT-1:0] clock;
  logic [PORT_WIDTH-1:0] scan_in;
  wire  [PORT_WIDTH-1:0] scan_out;

  int checked [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int unknowns [CHAIN_COUNT];

  `include "scan_dut.svh"

  // clocks
  for (genvar index = 0; index < CLOCK_COUNT; index++) begin : g_clock
    initial begin
      forever begin
        #(HALF_PERIOD + 0.5 * index);
        clock[index] = ~clock[index];
      end
    end
  end

  // Each chain takes a new bit after every falling edge of its clock and
  // compares its output with the bit sent CHAIN_LENGTH rising edges earlier.
  for (genvar chain = 0; chain < CHAIN_COUNT; chain++) begin : g_chain
    bit sent [$];
    bit [31:0] state;
    bit expected;

    function automatic bit next_bit();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state[0];
    endfunction

    initial begin
      int unsigned seed;
      if (!$value$plusargs("seed=%d", seed)) begin
        seed = 1;
      end
      state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101) ^ (chain * 32'h8515_2ac3) | 32'd1;
      scan_in[chain] = next_bit();
      sent.push_back(scan_in[chain]);
    end

    always @(negedge clock[CHAIN_CLOCK[chain]]) begin
      if (sent.size() == CHAIN_LENGTH[chain]) begin
        expected = sent.pop_front() ^ CHAIN_INVERTS[chain];
        checked[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknowns[chain]++;
        end
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3) begin
            $error("scan: chain %0d at %0t: scan_out %b, expected %b", chain, $time, scan_out[chain], expected);
          end
        end
      end
      scan_in[chain] = next_bit();
      sent.push_back(scan_in[chain]);
    end
  end

  // run until every chain has compared CHECKED_BITS bits after filling
  initial begin
    int longest;
    int flops;
    int total_mismatches;
    bit done;

    longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end

    done = 1'b0;
    for (int cycle = 0; cycle < 2 * (longest + CHECKED_BITS) && !done; cycle++) begin
      @(posedge clock[0]);
      done = 1'b1;
      foreach (checked[chain]) begin
        done &= checked[chain] >= CHECKED_BITS;
      end
    end

    flops = 0;
    total_mismatches = 0;
    foreach (checked[chain]) begin
      $display("scan: chain %0d on %s, %0d flops, %s, %0d bits checked, %0d unknown, %0d mismatches",
               chain, CLOCK_NAME[CHAIN_CLOCK[chain]], CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverting" : "non-inverting",
               checked[chain], unknowns[chain], mismatches[chain]);
      flops += CHAIN_LENGTH[chain];
      total_mismatches += mismatches[chain];
      if (checked[chain] < CHECKED_BITS) begin
        $error("scan: chain %0d compared only %0d bits", chain, checked[chain]);
      end
    end
    $display("scan: %0d chains, %0d flops, %0d mismatches", CHAIN_COUNT, flops, total_mismatches);
    if (total_mismatches != 0) begin
      $error("scan: %0d mismatches", total_mismatches);
    end
    $finish;
  end

endmodule
