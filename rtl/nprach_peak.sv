// Peak tracker: noise sum, the two best separated points and the threshold test of each candidate.
module nprach_peak (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] threshold,        // unsigned 8.8
  input  logic [5:0]  separation,

  // combined energies in increasing grid point
  input  logic        energy_valid,
  input  logic [31:0] energy,
  input  logic [5:0]  energy_t,
  input  logic [2:0]  energy_f,
  input  logic        energy_first,     // point 0 of the candidate
  input  logic        energy_last,      // point 511 of the candidate
  input  logic [5:0]  energy_candidate,
  input  logic        energy_final,     // last candidate of the occasion

  // threshold result, held until the next candidate
  output logic        result_valid,
  output logic        result_pass0,
  output logic        result_pass1,
  output logic        result_final,
  output logic [5:0]  result_candidate,
  output logic [31:0] best_energy,
  output logic [5:0]  best_t,
  output logic [2:0]  best_f,
  output logic [31:0] second_energy,
  output logic [5:0]  second_t,
  output logic [2:0]  second_f
);

  logic gated_clk;

  logic        second_valid;
  logic [40:0] noise;
  logic        tracked_last;
  logic [48:0] product_high;
  logic [48:0] product_low;
  logic        product_valid;
  logic [58:0] best_deficit;
  logic [58:0] second_deficit;

  logic [5:0]  best_difference;
  logic [5:0]  second_difference;
  logic [5:0]  best_distance;
  logic [5:0]  second_distance;
  logic        best_far;
  logic        second_far;
  logic        above_best;
  logic        above_second;

  nprach_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (energy_valid | tracked_last | product_valid | result_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // CIRCULAR TIMING DISTANCE
  assign best_difference = energy_t - best_t;
  assign second_difference = energy_t - second_t;
  assign best_distance = best_difference[5] ? 6'(-best_difference) : best_difference;
  assign second_distance = second_difference[5] ? 6'(-second_difference) : second_difference;
  assign best_far = best_distance >= separation;
  assign second_far = second_distance >= separation;
  assign above_best = energy > best_energy;
  assign above_second = energy > second_energy;

  // COMPARE AND REPLACE
  always_ff @(posedge gated_clk) begin
    if (energy_valid) begin
      if (energy_first || above_best) begin
        best_energy <= energy;
        best_t <= energy_t;
        best_f <= energy_f;
      end
      if (energy_first) begin
        second_valid <= 1'b0;
      end
      else if (above_best) begin
        if (best_far) begin
          second_valid <= 1'b1;
          second_energy <= best_energy;
          second_t <= best_t;
          second_f <= best_f;
        end
        else if (!(second_valid && second_far)) begin
          second_valid <= 1'b0;
        end
      end
      else if (best_far && (!second_valid || above_second)) begin
        second_valid <= 1'b1;
        second_energy <= energy;
        second_t <= energy_t;
        second_f <= energy_f;
      end
    end
  end

  // NOISE SUM
  always_ff @(posedge gated_clk) begin
    if (energy_valid) begin
      noise <= (energy_first ? 41'd0 : noise) + 41'(energy);
      result_candidate <= energy_candidate;
      result_final <= energy_final;
    end
  end

  // THRESHOLD PRODUCT
  // The product threshold * N is formed as two 8-bit halves to keep each stage short.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tracked_last <= 1'b0;
      product_valid <= 1'b0;
      result_valid <= 1'b0;
    end
    else begin
      tracked_last <= energy_valid & energy_last;
      product_valid <= tracked_last;
      result_valid <= product_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    product_high <= noise * threshold[15:8];
    product_low <= noise * threshold[7:0];
  end

  // THRESHOLD TEST
  // A point passes when E * 2^17 > threshold * N, that is when the deficit is negative.
  assign best_deficit = {product_high, 8'd0} + 59'(product_low) - {best_energy, 17'd0};
  assign second_deficit = {product_high, 8'd0} + 59'(product_low) - {second_energy, 17'd0};

  always_ff @(posedge gated_clk) begin
    result_pass0 <= best_deficit[58];
    result_pass1 <= second_deficit[58] & second_valid;
  end

  // ASSERTIONS
  // The state after an energy must already hold it in the next cycle.
  best_in_one_cycle: assert property (@(posedge clk) disable iff (!rst_n)
    energy_valid && (energy_first || above_best) |=> best_energy == $past(energy) && best_t == $past(energy_t) && best_f == $past(energy_f))
    else $error("tracker best point not updated in one cycle");

  second_in_one_cycle: assert property (@(posedge clk) disable iff (!rst_n)
    energy_valid && !energy_first && !above_best && best_far && (!second_valid || above_second)
    |=> second_valid && second_energy == $past(energy) && second_t == $past(energy_t) && second_f == $past(energy_f))
    else $error("tracker second point not updated in one cycle");

  displaced_in_one_cycle: assert property (@(posedge clk) disable iff (!rst_n)
    energy_valid && !energy_first && above_best && best_far
    |=> second_valid && second_energy == $past(best_energy) && second_t == $past(best_t))
    else $error("tracker displaced best not kept in one cycle");

endmodule
