`timescale 1ns/1ps

module tb_plane_clocks #(
  parameter real PERIOD_NS = 1.2047,
  parameter real START_NS = 0.25
) (
  input  int   ppm,
  input  int   phase0_ps,  // lane clock delay behind tx_clk
  input  int   phase1_ps,
  input  int   wander_ps,  // peak phase wander of the lane clocks
  input  logic tx_run,     // low stops tx_clk and the lane clocks, whole periods
  input  logic rx0_run,
  input  logic rx1_run,
  input  logic pause,      // holds all three clocks low, whole periods
  output logic tx_clk,
  output logic rx0_clk,
  output logic rx1_clk
);

  function automatic real half_period();
    return PERIOD_NS * (1.0 + real'(ppm) * 1.0e-6) / 2.0;
  endfunction

  // Triangle wave of unit amplitude and the given period
  function automatic real triangle(input real t, input real span);
    real fraction;
    fraction = t / span - $floor(t / span);
    return (fraction < 0.5) ? (4.0 * fraction - 1.0) : (3.0 - 4.0 * fraction);
  endfunction

  // PAUSE AND STOP
  // Sampled at each rising tx_clk edge time and kept for that period. The lane clocks lag tx_clk by less
  // than half a period, which makes all three skip the same periods without losing or repeating a word.
  // A stopped tx_clk holds the lane clocks too, because each is forwarded with the words that it clocks, and
  // a lane clock left running would show the last word again at every edge.
  bit held = 1'b0;

  // Edge times are kept as reals so that the ppm offset survives the 1 ps rounding.
  initial begin : tx_edges
    real next_ns;
    bit level;
    tx_clk = 1'b0;
    next_ns = START_NS;
    level = 1'b0;
    forever begin
      #(next_ns - $realtime);
      level = ~level;
      if (level) begin
        held = pause | !tx_run;
      end
      tx_clk = level & !held;
      next_ns = next_ns + half_period();
    end
  end

  // LANE CLOCKS
  // Each follows the tx_clk edge schedule with its own delay and wander, as a CDR would.
  initial begin : rx0_edges
    real base_ns;
    bit level;
    rx0_clk = 1'b0;
    base_ns = START_NS;
    level = 1'b0;
    forever begin
      #(base_ns + (real'(phase0_ps) + real'(wander_ps) * triangle(base_ns, 731.0)) / 1000.0 - $realtime);
      level = ~level;
      rx0_clk = rx0_run & level & !held;
      base_ns = base_ns + half_period();
    end
  end

  initial begin : rx1_edges
    real base_ns;
    bit level;
    rx1_clk = 1'b0;
    base_ns = START_NS;
    level = 1'b0;
    forever begin
      #(base_ns + (real'(phase1_ps) + real'(wander_ps) * triangle(base_ns, 977.0)) / 1000.0 - $realtime);
      level = ~level;
      rx1_clk = rx1_run & level & !held;
      base_ns = base_ns + half_period();
    end
  end

endmodule
