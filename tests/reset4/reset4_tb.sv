module reset4_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MEMBERS = `MEMBERS;          // from the package, passed on by make
  localparam real CORE_NS = 1.0;
  localparam real APB_NS = 10.0;
  localparam real RESET_NS = 40.0;             // minimum reset length
  localparam int SETTLE_CORE = 8;              // core cycles from release until din is taken
  localparam int SETTLE_APB = 8;               // pclk cycles from release until an access is answered
  localparam real WATCH_NS = 600.0;
  localparam logic [31:0] ID_VALUE = 32'h5643_0100;

  // CLOCKS
  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  real  apb_phase_ns = 0.0;

  initial forever #(CORE_NS / 2.0) core_clk = ~core_clk;

  initial begin
    if ($value$plusargs("apb_phase_ns=%f", apb_phase_ns))
      #(apb_phase_ns);
    forever #(APB_NS / 2.0) pclk = ~pclk;
  end

  // PORTS
  logic                core_rst_n = 1'b0;
  logic                presetn = 1'b0;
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
  logic                dout_ready = 1'b1;
  logic                apb_psel = 1'b0;
  logic                apb_penable = 1'b0;
  logic                apb_pwrite = 1'b0;
  logic [11:0]         apb_paddr = '0;
  logic [31:0]         apb_pwdata = '0;
  logic [31:0]         apb_prdata;
  logic                apb_pready;
  logic                apb_pslverr;
  logic                apb_irq;
  logic                scan_en = 1'b0;
  logic [15:0]         scan_in = '0;
  logic [15:0]         scan_out;

  `VCAT_TOP dut (.*);

  // CONTROL OUTPUTS
  string names [9] = '{"dout_valid", "dout_sof", "stat_valid", "stat_rs_ack", "stat_mst",
                       "apb_pready", "apb_pslverr", "apb_irq", "scan_out"};

  function automatic string output_value(int index);
    case (index)
      0: return $sformatf("%b", dout_valid);
      1: return $sformatf("%b", dout_sof);
      2: return $sformatf("%b", stat_valid);
      3: return $sformatf("%b", stat_rs_ack);
      4: return $sformatf("%b", stat_mst);
      5: return $sformatf("%b", apb_pready);
      6: return $sformatf("%b", apb_pslverr);
      7: return $sformatf("%b", apb_irq);
      default: return $sformatf("%b", scan_out);
    endcase
  endfunction

  function automatic logic [8:0] unknown_outputs();
    return {$isunknown(scan_out), $isunknown(apb_irq), $isunknown(apb_pslverr),
            $isunknown(apb_pready), $isunknown(stat_mst), $isunknown(stat_rs_ack),
            $isunknown(stat_valid), $isunknown(dout_sof), $isunknown(dout_valid)};
  endfunction

  // WATCH
  // Outputs are sampled on both clocks' falling edges, away from the edges that change them.
  bit   watching = 1'b0;
  int   failures = 0;
  logic [8:0] reported = '0;

  task automatic sample(string clock_name);
    logic [8:0] unknown;
    unknown = unknown_outputs();
    for (int i = 0; i < 9; i++) begin
      if (unknown[i] && !reported[i]) begin
        reported[i] = 1'b1;
        failures++;
        $display("RESET4 unknown %s = %s at %0.3f ns (%s falling edge)", names[i], output_value(i), $realtime, clock_name);
      end
    end
  endtask

  always @(negedge core_clk) if (watching) sample("core_clk");
  always @(negedge pclk) if (watching) sample("pclk");

  // APB READ
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data,
                          output logic error, output int waits);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_paddr <= address;
    apb_pwrite <= 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 32);
    data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] id;
    logic        error;
    int          waits;
    real         release_ns;
    real         settle_ns;

    #(RESET_NS);
    core_rst_n = 1'b1;
    presetn = 1'b1;
    release_ns = $realtime;

    settle_ns = SETTLE_CORE * CORE_NS > SETTLE_APB * APB_NS ? SETTLE_CORE * CORE_NS : SETTLE_APB * APB_NS;
    #(settle_ns);
    watching = 1'b1;
    $display("RESET4 resets released at %0.3f ns, outputs watched from %0.3f ns", release_ns, $realtime);

    // An access proves that both domains left reset and that the bench reaches the block.
    apb_read(12'h000, id, error, waits);
    if (waits >= 32 || error !== 1'b0 || id !== ID_VALUE) begin
      failures++;
      $display("RESET4 ID read gave %h, pslverr %b, after %0d pclk cycles", id, error, waits);
    end

    #(WATCH_NS);
    watching = 1'b0;
    if (failures == 0) begin
      $display("RESET4 PASS: no control output unknown from %0.3f to %0.3f ns", release_ns + settle_ns, $realtime);
    end else begin
      $error("RESET4 FAIL: %0d faults", failures);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(RESET_NS + 5 * WATCH_NS);
    $error("RESET4 FAIL: watchdog");
    $finish;
  end

endmodule
