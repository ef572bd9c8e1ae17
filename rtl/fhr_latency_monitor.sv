// Crossbar latency monitor

module fhr_latency_monitor
  import fhr_pkg::*;
#(
  parameter int AGE_WIDTH = 8
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // Granted heads
  input  logic [PORTS-1:0]                granted,
  input  logic [PORTS-1:0][3:0]           head_dest,
  input  logic [PORTS-1:0][AGE_WIDTH-1:0] head_age,

  // LAT_MAX register
  input  logic                            clear,
  output logic [7:0]                      latency_max
);

  // A granted beat has waited age cycles in its input buffer. Five cycles
  // lie outside that wait: the sender register to the buffer write, the
  // grant and hold registers, the crossbar output register, and the
  // destination's receive register and queue write.
  localparam int FIXED_CYCLES = 5;

  localparam int SAMPLE_WIDTH = AGE_WIDTH + 1;

  logic [PORTS-1:0][SAMPLE_WIDTH-1:0]   sample;
  logic [PORTS/2-1:0][SAMPLE_WIDTH-1:0] stage1;
  logic [PORTS/4-1:0][SAMPLE_WIDTH-1:0] stage2;
  logic [SAMPLE_WIDTH-1:0]              stage3;
  logic [SAMPLE_WIDTH-1:0]              peak;
  logic [AGE_WIDTH+1:0]                 latency_sum;

  // Sample lane grants, marked valid in the top bit
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      sample <= '0;
    end else begin
      for (int i = 0; i < PORTS; i++) begin
        if (granted[i] && head_dest[i] != 4'(DEST_CONFIG)) begin
          sample[i] <= {1'b1, head_age[i]};
        end else begin
          sample[i] <= '0;
        end
      end
    end
  end

  // Reduce the samples to one maximum
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
    end else begin
      for (int k = 0; k < PORTS / 2; k++) begin
        stage1[k] <= (sample[2*k] > sample[2*k+1]) ? sample[2*k] : sample[2*k+1];
      end
      for (int k = 0; k < PORTS / 4; k++) begin
        stage2[k] <= (stage1[2*k] > stage1[2*k+1]) ? stage1[2*k] : stage1[2*k+1];
      end
      stage3 <= (stage2[0] > stage2[1]) ? stage2[0] : stage2[1];
    end
  end

  // Keep the peak since the last clear
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      peak <= '0;
    end else if (stage3 > peak) begin
      peak <= stage3;
    end
  end

  // Add the fixed cycles and saturate
  assign latency_sum = (AGE_WIDTH + 2)'(peak[AGE_WIDTH-1:0]) + (AGE_WIDTH + 2)'(FIXED_CYCLES);

  always_comb begin
    if (!peak[AGE_WIDTH]) begin
      latency_max = '0;
    end else if (latency_sum > 255) begin
      latency_max = 8'hFF;
    end else begin
      latency_max = latency_sum[7:0];
    end
  end

endmodule
