module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int MEMBERS = `MEMBERS;          // from the package, passed on by make
  localparam real SHIFT_NS = 10.0;             // both clocks in the shift mode
  localparam int COMPARED = 256;               // bits compared at each scan_out
  localparam int LONGEST = 8192;

  // CHAIN TABLE
  int length [CHAINS];
  bit inverts [CHAINS];

  // PORTS
  logic                core_clk = 1'b0;
  logic                pclk = 1'b0;
  logic                core_rst_n = 1'b1;
  logic                presetn = 1'b1;
  logic                din_valid = 1'b0;
  logic                din_sof = 1'b0;
  logic [3:0]          din_member = '0;
  logic [127:0]        din_data = '0;
  logic                sb_valid = 1'b0;
  logic [3:0]          sb_member = '0;
  logic [7:0]          sb_mfas = '0;
  logic [23:0]         sb_vcoh = '0;
  logic                sb_defect = 1'b0;
  logic                stat_valid;
  logic                stat_rs_ack;
  logic [MEMBERS-1:0]  stat_mst;
  logic                dout_valid;
  logic                dout_sof;
  logic [127:0]        dout_data;
  logic                dout_ready = 1'b0;
  logic                apb_psel = 1'b0;
  logic                apb_penable = 1'b0;
  logic                apb_pwrite = 1'b0;
  logic [11:0]         apb_paddr = '0;
  logic [31:0]         apb_pwdata = '0;
  logic [31:0]         apb_prdata;
  logic                apb_pready;
  logic                apb_pslverr;
  logic                apb_irq;
  logic                scan_en = 1'b1;
  logic [15:0]         scan_in = '0;
  logic [15:0]         scan_out;

  `VCAT_TOP dut (.*);

  // PATTERN
  bit pattern [CHAINS][LONGEST + COMPARED];

  initial begin
    string chain_file;
    int    file;
    int    inverted;
    int    cycles;
    int    mismatches [CHAINS];
    int    failures;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $error("SCAN FAIL: no +chains=FILE");
      $finish;
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $error("SCAN FAIL: cannot open %s", chain_file);
      $finish;
    end
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d", length[chain], inverted) != 2 || length[chain] < 1 || length[chain] > LONGEST) begin
        $error("SCAN FAIL: no usable line for chain %0d in %s", chain, chain_file);
        $finish;
      end
      inverts[chain] = inverted != 0;
      mismatches[chain] = 0;
      if (length[chain] + COMPARED > cycles)
        cycles = length[chain] + COMPARED;
    end
    $fclose(file);

    for (int chain = 0; chain < CHAINS; chain++)
      for (int bit_index = 0; bit_index < cycles; bit_index++)
        pattern[chain][bit_index] = $urandom_range(1, 0);

    // SHIFT
    // scan_in changes and scan_out is read at the falling edge, so bit k
    // entered before rising edge k+1 leaves the chain after edge k+length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int source = cycle - length[chain];
        if (source >= 0 && source < COMPARED) begin
          if (scan_out[chain] !== (pattern[chain][source] ^ inverts[chain])) begin
            if (mismatches[chain] == 0)
              $display("SCAN chain %0d: bit %0d left as %b at cycle %0d, expected %b",
                       chain, source, scan_out[chain], cycle, pattern[chain][source] ^ inverts[chain]);
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: %0d flops, %0d of %0d bits wrong", chain, length[chain], mismatches[chain], COMPARED);
      if (mismatches[chain] != 0)
        failures++;
    end
    if (failures == 0)
      $display("SCAN SHIFT PASS: %0d chains shifted for %0d cycles", CHAINS, cycles);
    else
      $error("SCAN FAIL: %0d chains shifted wrongly", failures);
    $finish;
  end

  // CLOCKS
  initial forever #(SHIFT_NS / 2.0) core_clk = ~core_clk;
  initial forever #(SHIFT_NS / 2.0) pclk = ~pclk;

  // WATCHDOG
  initial begin
    #((LONGEST + COMPARED + 16) * SHIFT_NS);
    $error("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
