// Sine and cosine of a grid phase from the quarter-wave table.
module nprach_twiddle (
  input  logic [8:0]         phase,    // p, in 1/512 of a turn
  output logic signed [11:0] sine,     // S(p)
  output logic signed [11:0] cosine    // C(p)
);

  // T(q) = floor(1024 * sin(2 pi q / 512) + 0.5)
  localparam logic [10:0] QUARTER [0:128] = '{
    11'd0, 11'd13, 11'd25, 11'd38, 11'd50, 11'd63, 11'd75, 11'd88,
    11'd100, 11'd113, 11'd125, 11'd138, 11'd150, 11'd163, 11'd175, 11'd187,
    11'd200, 11'd212, 11'd224, 11'd237, 11'd249, 11'd261, 11'd273, 11'd285,
    11'd297, 11'd309, 11'd321, 11'd333, 11'd345, 11'd357, 11'd369, 11'd380,
    11'd392, 11'd403, 11'd415, 11'd426, 11'd438, 11'd449, 11'd460, 11'd472,
    11'd483, 11'd494, 11'd505, 11'd516, 11'd526, 11'd537, 11'd548, 11'd558,
    11'd569, 11'd579, 11'd590, 11'd600, 11'd610, 11'd620, 11'd630, 11'd640,
    11'd650, 11'd659, 11'd669, 11'd678, 11'd688, 11'd697, 11'd706, 11'd715,
    11'd724, 11'd733, 11'd742, 11'd750, 11'd759, 11'd767, 11'd775, 11'd784,
    11'd792, 11'd799, 11'd807, 11'd815, 11'd822, 11'd830, 11'd837, 11'd844,
    11'd851, 11'd858, 11'd865, 11'd872, 11'd878, 11'd885, 11'd891, 11'd897,
    11'd903, 11'd909, 11'd915, 11'd920, 11'd926, 11'd931, 11'd936, 11'd941,
    11'd946, 11'd951, 11'd955, 11'd960, 11'd964, 11'd968, 11'd972, 11'd976,
    11'd980, 11'd983, 11'd987, 11'd990, 11'd993, 11'd996, 11'd999, 11'd1002,
    11'd1004, 11'd1007, 11'd1009, 11'd1011, 11'd1013, 11'd1015, 11'd1016, 11'd1018,
    11'd1019, 11'd1020, 11'd1021, 11'd1022, 11'd1023, 11'd1023, 11'd1024, 11'd1024,
    11'd1024
  };

  logic [8:0]  cosine_phase;
  logic [8:0]  sine_fold;
  logic [8:0]  cosine_fold;
  logic [10:0] sine_magnitude;
  logic [10:0] cosine_magnitude;

  // Sign in bit 8, quarter-table index below.
  function automatic logic [8:0] fold(input logic [8:0] p);
    if (p <= 9'd128)
      return {1'b0, p[7:0]};
    else if (p <= 9'd256)
      return {1'b0, 8'(9'd256 - p)};
    else if (p <= 9'd384)
      return {1'b1, 8'(p - 9'd256)};
    else
      return {1'b1, 8'(-p)};
  endfunction

  assign cosine_phase = phase + 9'd128;
  assign sine_fold = fold(phase);
  assign cosine_fold = fold(cosine_phase);

  // LOOK UP AND SIGN
  assign sine_magnitude = QUARTER[sine_fold[7:0]];
  assign cosine_magnitude = QUARTER[cosine_fold[7:0]];
  assign sine = sine_fold[8] ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
  assign cosine = cosine_fold[8] ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});

endmodule
