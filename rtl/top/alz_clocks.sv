// ============================================================================
// alz_clocks.sv    PLLs, domain resets and bridge watchdog
// ============================================================================
module alz_clocks #(
  parameter int LOSS_CYCLES   = 250,     // 10 us of osc_clk
  parameter int RESET_CYCLES  = 25_000,  // 1 ms
  parameter int STABLE_CYCLES = 25_000,  // 1 ms
  parameter int SOFT_CYCLES   = 64
) (
  input  logic osc_clk,
  input  logic bridge_pin_clk,

  output logic core_clk,
  output logic ext_clk,
  output logic sdram_clk,
  output logic sdram_capture_clk,
  output logic bridge_clk,

  // Reset requests from the host side, levels in core_clk
  input  logic soft_reset_req,
  input  logic ext_reset_req,
  input  logic sdram_reset_req,
  input  logic bridge_reset_req,

  // Domain resets, released in their own clocks
  output logic core_rst,
  output logic core_lock_rst,    // power-on and PLL A unlock only
  output logic ext_rst,
  output logic sdram_rst,
  output logic sdram_por,
  output logic bridge_rst,

  // Bridge supervision
  output logic bridge_lost,      // level, osc_clk
  output logic bridge_device_reset_n
);

  logic pll_a_locked;
  logic pll_b_locked;
  logic pll_c_locked;

  // --------------------------------------------------------------------------
  // PLL A: VCO 600 MHz, core 100 MHz, ext 75 MHz
  // --------------------------------------------------------------------------
  logic pll_a_feedback;

  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "100" *)
  (* FREQUENCY_PIN_CLKOS = "75" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKFB_DIV        (4),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (6),
    .CLKOP_CPHASE     (2),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (8),
    .CLKOS_CPHASE     (2),
    .CLKOS_FPHASE     (0),
    .FEEDBK_PATH      ("CLKOP")
  ) pll_a (
    .CLKI(osc_clk), .CLKFB(pll_a_feedback), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(core_clk), .CLKOS(ext_clk), .LOCK(pll_a_locked)
  );
  assign pll_a_feedback = core_clk;

  // --------------------------------------------------------------------------
  // PLL B: VCO 533.33 MHz, SDRAM 133.33 MHz and its capture phase
  // --------------------------------------------------------------------------
  // The capture clock trails by CAPTURE_CPHASE - 2 VCO cycles plus
  // CAPTURE_FPHASE eighths, 1.125 cycles or 101.25 degrees, which holds on
  // grades 8 and 7 alike with the capture routes bounded at 1.00 ns. A
  // later phase of 123.75 degrees lost read data after a slowed PLL B loss
  // in the top-level testbench, so it is not used.
  localparam int CAPTURE_CPHASE = 3;
  localparam int CAPTURE_FPHASE = 1;

  logic pll_b_feedback;

  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "133.333" *)
  (* FREQUENCY_PIN_CLKOS = "133.333" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (3),
    .CLKFB_DIV        (16),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (4),
    .CLKOP_CPHASE     (2),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (4),
    .CLKOS_CPHASE     (CAPTURE_CPHASE),
    .CLKOS_FPHASE     (CAPTURE_FPHASE),
    .FEEDBK_PATH      ("CLKOP")
  ) pll_b (
    .CLKI(osc_clk), .CLKFB(pll_b_feedback), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(sdram_clk), .CLKOS(sdram_capture_clk), .LOCK(pll_b_locked)
  );
  assign pll_b_feedback = sdram_clk;

  // --------------------------------------------------------------------------
  // PLL C: bridge clock at 100 MHz, deskewed to the pad registers
  // --------------------------------------------------------------------------
  // The feedback runs through the global network, so the I/O registers see
  // the bridge clock in phase with the pin and the pad budget closes.
  logic pll_c_feedback;

  (* FREQUENCY_PIN_CLKI = "100" *)
  (* FREQUENCY_PIN_CLKOP = "100" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKFB_DIV        (1),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (6),
    .CLKOP_CPHASE     (2),
    .CLKOP_FPHASE     (0),
    .FEEDBK_PATH      ("CLKOP")
  ) pll_c (
    .CLKI(bridge_pin_clk), .CLKFB(pll_c_feedback), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(bridge_clk), .LOCK(pll_c_locked)
  );
  assign pll_c_feedback = bridge_clk;

  // --------------------------------------------------------------------------
  // Power-on reset
  // --------------------------------------------------------------------------
  logic [7:0] power_count = '0;
  logic       osc_rst;

  always_ff @(posedge osc_clk)
    if (power_count != 8'hFF)
      power_count <= power_count + 1'b1;

  assign osc_rst = power_count != 8'hFF;

  // --------------------------------------------------------------------------
  // Host reset requests
  // --------------------------------------------------------------------------
  logic [3:0] request_osc;
  logic       pll_c_locked_osc;

  alz_sync #(.WIDTH(5)) request_sync (
    .clk(osc_clk), .rst(osc_rst),
    .async_in({pll_c_locked, bridge_reset_req, sdram_reset_req, ext_reset_req, soft_reset_req}),
    .sync_out({pll_c_locked_osc, request_osc})
  );

  // Each request holds its domain for SOFT_CYCLES, then waits for the
  // request to fall, which the reset itself causes.
  logic [2:0] request_busy;
  logic [2:0] request_hold;
  logic [$clog2(SOFT_CYCLES+1)-1:0] request_count [3];

  always_ff @(posedge osc_clk)
    if (osc_rst) begin
      request_busy <= '0;
      request_hold <= '0;
      for (int i = 0; i < 3; i++) request_count[i] <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (!request_busy[i] && request_osc[i]) begin
          request_busy[i]  <= 1'b1;
          request_hold[i]  <= 1'b1;
          request_count[i] <= '0;
        end else if (request_hold[i]) begin
          request_count[i] <= request_count[i] + 1'b1;
          if (request_count[i] == SOFT_CYCLES[$bits(request_count[i])-1:0])
            request_hold[i] <= 1'b0;
        end else if (request_busy[i] && !request_osc[i]) begin
          request_busy[i] <= 1'b0;
        end
      end
    end

  // --------------------------------------------------------------------------
  // Bridge watchdog
  // --------------------------------------------------------------------------
  // The bridge pin clock divides itself by 32 in a register that no reset
  // touches, so its edges can be counted at 25 MHz without aliasing. The
  // pin is watched rather than PLL C, whose output can run on without it.
  logic [4:0] bridge_divider = '0;
  logic       bridge_tick_osc;
  logic       bridge_tick_last;
  logic       bridge_edge;

  always_ff @(posedge bridge_pin_clk)
    bridge_divider <= bridge_divider + 1'b1;

  alz_sync bridge_tick_sync (
    .clk(osc_clk), .rst(osc_rst), .async_in(bridge_divider[4]), .sync_out(bridge_tick_osc)
  );

  always_ff @(posedge osc_clk)
    bridge_tick_last <= bridge_tick_osc;

  assign bridge_edge = bridge_tick_osc != bridge_tick_last;

  typedef enum logic [1:0] {
    WATCH_RUN,
    WATCH_PULSE,
    WATCH_WAIT
  } watch_state_t;

  watch_state_t watch_state;
  logic [$clog2(LOSS_CYCLES+1)-1:0]   gap_count;
  logic [$clog2(RESET_CYCLES+1)-1:0]  pulse_count;
  logic [$clog2(STABLE_CYCLES+1)-1:0] stable_count;
  logic                               gap_expired;
  logic                               bridge_hold;

  assign gap_expired = gap_count == LOSS_CYCLES[$bits(gap_count)-1:0];

  always_ff @(posedge osc_clk)
    if (osc_rst || bridge_edge)
      gap_count <= '0;
    else if (!gap_expired)
      gap_count <= gap_count + 1'b1;

  // One RESET_N pulse per loss, then only wait for a stable clock, because
  // the bridge device stops its clock while it is in reset.
  always_ff @(posedge osc_clk)
    if (osc_rst) begin
      watch_state           <= WATCH_WAIT;
      bridge_device_reset_n <= 1'b1;
      bridge_hold           <= 1'b1;
      bridge_lost           <= 1'b0;
      pulse_count           <= '0;
      stable_count          <= '0;
    end else begin
      case (watch_state)
        WATCH_RUN:
          if (gap_expired || !pll_c_locked_osc || request_osc[3]) begin
            watch_state           <= WATCH_PULSE;
            bridge_device_reset_n <= 1'b0;
            bridge_hold           <= 1'b1;
            bridge_lost           <= 1'b1;
            pulse_count           <= '0;
          end
        WATCH_PULSE: begin
          pulse_count <= pulse_count + 1'b1;
          if (pulse_count == RESET_CYCLES[$bits(pulse_count)-1:0]) begin
            watch_state           <= WATCH_WAIT;
            bridge_device_reset_n <= 1'b1;
            stable_count          <= '0;
          end
        end
        default:
          if (gap_count > 8 || !pll_c_locked_osc)
            stable_count <= '0;
          else if (stable_count == STABLE_CYCLES[$bits(stable_count)-1:0]) begin
            watch_state <= WATCH_RUN;
            bridge_hold <= 1'b0;
            bridge_lost <= 1'b0;
          end else
            stable_count <= stable_count + 1'b1;
      endcase
    end

  // --------------------------------------------------------------------------
  // Domain resets
  // --------------------------------------------------------------------------
  logic core_lock_arst;
  logic core_arst;
  logic ext_arst;
  logic sdram_arst;
  logic bridge_arst;

  assign core_lock_arst = osc_rst || !pll_a_locked;
  assign core_arst      = core_lock_arst || request_hold[0];
  assign ext_arst       = core_arst || request_hold[1];
  assign sdram_arst     = osc_rst || !pll_b_locked || request_hold[2];
  assign bridge_arst    = osc_rst || bridge_hold || !pll_c_locked;

  alz_reset_sync core_reset   (.clk(core_clk),   .arst(core_arst),      .rst(core_rst));
  alz_reset_sync core_lock    (.clk(core_clk),   .arst(core_lock_arst), .rst(core_lock_rst));
  alz_reset_sync ext_reset    (.clk(ext_clk),    .arst(ext_arst),       .rst(ext_rst));
  alz_reset_sync sdram_reset  (.clk(sdram_clk),  .arst(sdram_arst),     .rst(sdram_rst));
  alz_reset_sync bridge_reset (.clk(bridge_clk), .arst(bridge_arst),    .rst(bridge_rst));

  // Committed chunk counts live in the SDRAM domain and are cleared only at
  // power-on, not by the domain's own reset
  alz_reset_sync sdram_power_on (.clk(sdram_clk), .arst(osc_rst), .rst(sdram_por));

endmodule
