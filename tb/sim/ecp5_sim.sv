// ============================================================================
// ecp5_sim.sv    Simulation stand-ins for the ECP5 primitives used
// ============================================================================
`timescale 1ps / 1ps

// The PLL stand-in assumes a 25 MHz reference and derives its outputs from
// the divider parameters. A unity-ratio PLL, used to deskew a clock from a
// pin, passes CLKI through instead and drops LOCK when CLKI stops.
//
// A PLL loses lock for loss_ps when a testbench raises lose_lock.
// LOCK falls at once, and the outputs either stop low, as behind a PLL reset
// or a standby, or run at SLOW_RATIO of their rate, as when the loop pumps the
// VCO down for want of reference edges. A unity-ratio PLL that is not
// stopped passes CLKI on. After loss_ps the outputs return to their rate and
// phase grid, LOCK rises LOCK_NS later and lose_lock falls.
module EHXPLLL #(
  parameter string PLLRST_ENA      = "DISABLED",
  parameter string INTFB_WAKE      = "DISABLED",
  parameter string STDBY_ENABLE    = "DISABLED",
  parameter string DPHASE_SOURCE   = "DISABLED",
  parameter string OUTDIVIDER_MUXA = "DIVA",
  parameter string OUTDIVIDER_MUXB = "DIVB",
  parameter string OUTDIVIDER_MUXC = "DIVC",
  parameter string OUTDIVIDER_MUXD = "DIVD",
  parameter int    CLKI_DIV        = 1,
  parameter int    CLKFB_DIV       = 1,
  parameter string CLKOP_ENABLE    = "ENABLED",
  parameter int    CLKOP_DIV       = 8,
  parameter int    CLKOP_CPHASE    = 0,
  parameter int    CLKOP_FPHASE    = 0,
  parameter string CLKOS_ENABLE    = "ENABLED",
  parameter int    CLKOS_DIV       = 8,
  parameter int    CLKOS_CPHASE    = 0,
  parameter int    CLKOS_FPHASE    = 0,
  parameter string FEEDBK_PATH     = "CLKOP",
  parameter real   REF_MHZ         = 25.0,
  parameter int    LOCK_NS         = 2000
) (
  input  logic CLKI, CLKFB, RST, STDBY,
  input  logic PHASESEL0, PHASESEL1, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  logic PLLWAKESYNC, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output logic CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);

  localparam real VCO_PS   = 1.0e6 / (REF_MHZ * CLKFB_DIV / CLKI_DIV * CLKOP_DIV);
  localparam real OP_HALF  = VCO_PS * CLKOP_DIV / 2.0;
  localparam real OS_HALF  = VCO_PS * CLKOS_DIV / 2.0;
  localparam real OS_SHIFT = VCO_PS * ((CLKOS_CPHASE - CLKOP_CPHASE) + CLKOS_FPHASE / 8.0);

  localparam bit FOLLOW = CLKI_DIV == CLKFB_DIV;

  // Lock loss, driven by the testbench
  bit              lose_lock  = 1'b0;
  bit              loss_stops = 1'b0;
  longint unsigned loss_ps    = 0;

  initial begin
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
    INTLOCK = 1'b0;
    REFCLK = 1'b0;
    CLKINTFB = 1'b0;
  end

  if (FOLLOW) begin : follow
    int unsigned edges = 0;
    bit          stopped = 1'b0;

    initial begin
      CLKOS = 1'b0;
      LOCK = 1'b0;
    end

    // A stop takes effect at the next reference edge, so it leaves no runt
    always @(CLKI) CLKOP = CLKI && !stopped;

    always @(posedge CLKI) edges++;

    // Lock after 64 reference edges, lost after 100 ns without one
    initial forever begin
      int unsigned seen;
      seen = edges;
      #100000;
      if (edges == seen || lose_lock)
        LOCK = 1'b0;
      else if (edges > 64)
        LOCK = 1'b1;
    end

    always @(posedge lose_lock) begin
      LOCK = 1'b0;
      if (loss_stops) stopped = 1'b1;
      #(loss_ps);
      stopped = 1'b0;
      #(LOCK_NS * 1000);
      lose_lock = 1'b0;
    end
  end else begin : derive
    localparam real SLOW_RATIO = 0.8;

    bit  stopped = 1'b0;
    real stretch = 1.0;

    // Each output follows a phase that never stops, gated while it is low,
    // so that a stop keeps the outputs' phase relation and leaves no runt
    bit  op_phase = 1'b0;
    bit  os_phase = 1'b0;
    bit  op_gated = 1'b0;
    bit  os_gated = 1'b0;

    initial begin
      CLKOP = 1'b0;
      CLKOS = 1'b0;
      LOCK = 1'b0;
      #(LOCK_NS * 1000) LOCK = 1'b1;
    end

    initial forever begin
      #(OP_HALF * stretch);
      op_phase = ~op_phase;
      if (!op_phase) op_gated = stopped;
      CLKOP = op_phase && !op_gated;
    end

    initial begin
      #(OS_SHIFT);
      forever begin
        #(OS_HALF * stretch);
        os_phase = ~os_phase;
        if (!os_phase) os_gated = stopped;
        CLKOS = os_phase && !os_gated;
      end
    end

    always @(posedge lose_lock) begin
      LOCK = 1'b0;
      if (loss_stops) stopped = 1'b1;
      else stretch = 1.0 / SLOW_RATIO;
      #(loss_ps);
      stopped = 1'b0;
      stretch = 1.0;
      #(LOCK_NS * 1000) LOCK = 1'b1;
      lose_lock = 1'b0;
    end
  end

endmodule

module ODDRX1F (
  input  logic SCLK, RST, D0, D1,
  output logic Q
);

  logic rise;
  logic fall;

  always_ff @(posedge SCLK) begin
    rise <= D0;
    fall <= D1;
  end

  assign Q = SCLK ? rise : fall;

endmodule
