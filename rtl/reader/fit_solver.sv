module fit_solver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic [191:0] gram,
  input  logic [95:0]  corr,
  input  logic [31:0]  energy,
  input  logic [15:0]  floor,
  input  logic         hold,

  output logic         busy,
  output logic         done,
  output logic [15:0]  offset,
  output logic [15:0]  fraction,
  output logic         saturated,
  output logic         singular,
  output logic         nonpositive,
  output logic         below,
  output logic         keep,
  output logic         flag,
  output logic [5:0]   set
);

  localparam int TERMS = 10;
  localparam int DIAGONAL [3] = '{0, 3, 5};
  localparam int SCALED_WIDTH = 17;
  localparam int COFACTOR_WIDTH = 35;
  localparam int PRODUCT_WIDTH = 54;
  localparam int ACCUMULATOR_WIDTH = 73;

  // schedule, one step per cycle from the cycle after start
  localparam logic [6:0] SCALE_STEP = 7'd0;
  localparam logic [6:0] FIRST_NORMALISE_STEP = 7'd1;
  localparam logic [6:0] LAST_NORMALISE_STEP = 7'd10;
  localparam logic [6:0] OFFSET_COMPARE_STEP = 7'd49;
  localparam logic [6:0] RATIO_STEP = 7'd65;
  localparam logic [6:0] FRACTION_COMPARE_STEP = 7'd69;
  localparam logic [6:0] LAST_STEP = 7'd86;

  typedef enum logic [3:0] {
    FROM_G00,
    FROM_G01,
    FROM_G02,
    FROM_G11,
    FROM_G12,
    FROM_G22,
    FROM_COFACTOR00,
    FROM_COFACTOR01,
    FROM_COFACTOR02,
    FROM_COFACTOR11,
    FROM_COFACTOR12,
    FROM_COFACTOR22,
    FROM_DETERMINANT,
    FROM_WEIGHT0,
    FROM_WEIGHT1,
    FROM_WEIGHT2
  } multiplicand_source_t;

  typedef enum logic [3:0] {
    BY_G00,
    BY_G01,
    BY_G02,
    BY_G11,
    BY_G12,
    BY_G22,
    BY_C0,
    BY_C1,
    BY_C2,
    BY_ENERGY,
    BY_ONE,
    BY_ZERO
  } multiplier_source_t;

  typedef enum logic [3:0] {
    TO_NONE,
    TO_COFACTOR00,
    TO_COFACTOR01,
    TO_COFACTOR02,
    TO_COFACTOR11,
    TO_COFACTOR12,
    TO_COFACTOR22,
    TO_DETERMINANT,
    TO_WEIGHT0,
    TO_WEIGHT1,
    TO_WEIGHT2,
    TO_DENOMINATOR,
    TO_NUMERATOR_SIGN,
    TO_NUMERATOR_MAGNITUDE,
    TO_ENERGY_PRODUCT,
    TO_FIT_PRODUCT
  } destination_t;

  typedef struct packed {
    multiplicand_source_t multiplicand;
    multiplier_source_t   multiplier;
    logic                 clear;
    logic                 subtract;
    logic                 absolute;
    destination_t         destination;
  } instruction_t;

  localparam instruction_t IDLE = '{FROM_G00, BY_ZERO, 1'b0, 1'b0, 1'b0, TO_NONE};

  logic [6:0]   step;
  instruction_t instruction;

  logic [31:0]                    magnitude_bits;
  logic [4:0]                     scale_next;
  logic [4:0]                     scale;
  logic signed [32:0]             unscaled [16];
  logic signed [32:0]             selected;
  logic signed [32:0]             shifted;
  logic signed [SCALED_WIDTH-1:0] scaled_next;
  logic signed [SCALED_WIDTH-1:0] scaled_term [TERMS];
  logic                           scaled_clk;

  logic signed [PRODUCT_WIDTH-1:0]     multiplicand_choice [16];
  logic signed [SCALED_WIDTH-1:0]      multiplier_choice [16];
  logic signed [PRODUCT_WIDTH-1:0]     multiplicand;
  logic signed [SCALED_WIDTH-1:0]      multiplier;
  logic                                subtract;
  logic signed [ACCUMULATOR_WIDTH-1:0] accumulator;
  destination_t                        destination_pipe [3];
  destination_t                        written;
  logic                                written_positive;

  logic signed [COFACTOR_WIDTH-1:0] cofactor [6];
  logic signed [PRODUCT_WIDTH-1:0]  determinant;
  logic signed [PRODUCT_WIDTH-1:0]  weight [3];
  logic                             determinant_clk;
  logic                             determinant_positive;
  logic                             denominator_positive;
  logic                             numerator_negative;
  logic                             energy_product_positive;
  logic                             fit_product_positive;

  logic        compare;
  logic        iterate;
  logic [16:0] quotient;
  logic [15:0] ratio;

  logic        fit_valid;
  logic [15:0] offset_magnitude;
  logic [15:0] offset_next;
  logic [15:0] fraction_next;
  logic        below_next;

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= busy & (step == LAST_STEP);
      if (busy) begin
        if (step == LAST_STEP) begin
          busy <= 1'b0;
          step <= '0;
        end else begin
          step <= step + 1'b1;
        end
      end else if (start) begin
        busy <= 1'b1;
      end
    end
  end

  // scale from the largest of G00, G11, G22 and E
  // the inputs are first read in step 0, so they may still change in the start cycle itself
  // the bit length of an OR of non-negative terms is that of their maximum, so no comparator is needed
  always_comb begin
    magnitude_bits = energy;
    for (int d = 0; d < 3; d++) begin
      if (!gram[32*DIAGONAL[d] + 31]) begin
        magnitude_bits = magnitude_bits | gram[32*DIAGONAL[d] +: 32];
      end
    end
    scale_next = '0;
    for (int i = 0; i < 16; i++) begin
      if (magnitude_bits[16 + i]) begin
        scale_next = 5'(i + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (busy && step == SCALE_STEP) begin
      scale <= scale_next;
    end
  end

  // scaled terms G', c' and E', one per step into a shift chain
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      unscaled[k] = 33'($signed(gram[32*k +: 32]));
    end
    for (int k = 0; k < 3; k++) begin
      unscaled[6 + k] = 33'($signed(corr[32*k +: 32]));
    end
    unscaled[9] = {1'b0, energy};
    for (int k = TERMS; k < 16; k++) begin
      unscaled[k] = '0;
    end
  end

  assign selected = unscaled[step[3:0] - 4'd1];
  assign shifted = selected >>> scale;

  // sums of a real sector never reach this clamp, since no cross term or correlation exceeds the largest diagonal term or E
  always_comb begin
    if (&shifted[32:16] || ~|shifted[32:16]) begin
      scaled_next = shifted[16:0];
    end else if (shifted[32]) begin
      scaled_next = 17'sh10000;
    end else begin
      scaled_next = 17'sh0ffff;
    end
  end

  clock_gate scaled_gate (
    .clk       (clk),
    .enable    (step >= FIRST_NORMALISE_STEP && step <= LAST_NORMALISE_STEP),
    .scan_en   (scan_en),
    .gated_clk (scaled_clk)
  );

  always_ff @(posedge scaled_clk) begin
    scaled_term[TERMS-1] <= scaled_next;
    for (int k = 0; k < TERMS - 1; k++) begin
      scaled_term[k] <= scaled_term[k + 1];
    end
  end

  // program of the shared multiplier
  // a result can be read four steps after the last instruction that adds to it
  always_comb begin
    case (step)
      // cofactors
      7'd11: instruction = '{FROM_G11,         BY_G22,    1'b1, 1'b0, 1'b0, TO_NONE};
      7'd12: instruction = '{FROM_G12,         BY_G12,    1'b0, 1'b1, 1'b0, TO_COFACTOR00};
      7'd13: instruction = '{FROM_G02,         BY_G12,    1'b1, 1'b0, 1'b0, TO_NONE};
      7'd14: instruction = '{FROM_G01,         BY_G22,    1'b0, 1'b1, 1'b0, TO_COFACTOR01};
      7'd15: instruction = '{FROM_G01,         BY_G12,    1'b1, 1'b0, 1'b0, TO_NONE};
      7'd16: instruction = '{FROM_G02,         BY_G11,    1'b0, 1'b1, 1'b0, TO_COFACTOR02};
      7'd17: instruction = '{FROM_G00,         BY_G22,    1'b1, 1'b0, 1'b0, TO_NONE};
      7'd18: instruction = '{FROM_G02,         BY_G02,    1'b0, 1'b1, 1'b0, TO_COFACTOR11};
      7'd19: instruction = '{FROM_G00,         BY_G11,    1'b1, 1'b0, 1'b0, TO_NONE};
      7'd20: instruction = '{FROM_G01,         BY_G01,    1'b0, 1'b1, 1'b0, TO_COFACTOR22};
      7'd21: instruction = '{FROM_G01,         BY_G02,    1'b1, 1'b0, 1'b0, TO_NONE};
      7'd22: instruction = '{FROM_G00,         BY_G12,    1'b0, 1'b1, 1'b0, TO_COFACTOR12};

      // determinant
      7'd23: instruction = '{FROM_COFACTOR00,  BY_G00,    1'b1, 1'b0, 1'b0, TO_NONE};
      7'd24: instruction = '{FROM_COFACTOR01,  BY_G01,    1'b0, 1'b0, 1'b0, TO_NONE};
      7'd25: instruction = '{FROM_COFACTOR02,  BY_G02,    1'b0, 1'b0, 1'b0, TO_DETERMINANT};

      // n = adj(G) c'
      7'd26: instruction = '{FROM_COFACTOR00,  BY_C0,     1'b1, 1'b0, 1'b0, TO_NONE};
      7'd27: instruction = '{FROM_COFACTOR01,  BY_C1,     1'b0, 1'b0, 1'b0, TO_NONE};
      7'd28: instruction = '{FROM_COFACTOR02,  BY_C2,     1'b0, 1'b0, 1'b0, TO_WEIGHT0};
      7'd29: instruction = '{FROM_COFACTOR01,  BY_C0,     1'b1, 1'b0, 1'b0, TO_NONE};
      7'd30: instruction = '{FROM_COFACTOR11,  BY_C1,     1'b0, 1'b0, 1'b0, TO_NONE};
      7'd31: instruction = '{FROM_COFACTOR12,  BY_C2,     1'b0, 1'b0, 1'b0, TO_WEIGHT1};
      7'd32: instruction = '{FROM_COFACTOR02,  BY_C0,     1'b1, 1'b0, 1'b0, TO_NONE};
      7'd33: instruction = '{FROM_COFACTOR12,  BY_C1,     1'b0, 1'b0, 1'b0, TO_NONE};
      7'd34: instruction = '{FROM_COFACTOR22,  BY_C2,     1'b0, 1'b0, 1'b0, TO_WEIGHT2};

      // denominator, sign of the numerator, then its magnitude
      // n passes through the multiplier by one, so its sums need no adder of their own
      7'd35: instruction = '{FROM_WEIGHT0,     BY_ONE,    1'b1, 1'b0, 1'b0, TO_NONE};
      7'd36: instruction = '{FROM_WEIGHT1,     BY_ONE,    1'b0, 1'b0, 1'b0, TO_NONE};
      7'd38: instruction = '{FROM_WEIGHT2,     BY_ONE,    1'b0, 1'b0, 1'b0, TO_DENOMINATOR};
      7'd39: instruction = '{FROM_WEIGHT2,     BY_ONE,    1'b1, 1'b0, 1'b0, TO_NONE};
      7'd40: instruction = '{FROM_WEIGHT0,     BY_ONE,    1'b0, 1'b1, 1'b0, TO_NUMERATOR_SIGN};
      7'd44: instruction = '{FROM_WEIGHT2,     BY_ONE,    1'b1, 1'b0, 1'b1, TO_NONE};
      7'd45: instruction = '{FROM_WEIGHT0,     BY_ONE,    1'b0, 1'b1, 1'b1, TO_NUMERATOR_MAGNITUDE};

      // Q and P, once the offset division has finished with the divider
      7'd62: instruction = '{FROM_DETERMINANT, BY_ENERGY, 1'b1, 1'b0, 1'b0, TO_ENERGY_PRODUCT};
      7'd63: instruction = '{FROM_WEIGHT0,     BY_C0,     1'b1, 1'b0, 1'b0, TO_NONE};
      7'd64: instruction = '{FROM_WEIGHT1,     BY_C1,     1'b0, 1'b0, 1'b0, TO_NONE};
      7'd65: instruction = '{FROM_WEIGHT2,     BY_C2,     1'b0, 1'b0, 1'b0, TO_FIT_PRODUCT};
      default: instruction = IDLE;
    endcase
  end

  // operand selection
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      multiplicand_choice[k] = PRODUCT_WIDTH'(scaled_term[k]);
      multiplicand_choice[6 + k] = PRODUCT_WIDTH'(cofactor[k]);
    end
    multiplicand_choice[12] = determinant;
    for (int k = 0; k < 3; k++) begin
      multiplicand_choice[13 + k] = weight[k];
    end
    for (int k = 0; k < TERMS; k++) begin
      multiplier_choice[k] = scaled_term[k];
    end
    multiplier_choice[10] = 17'sd1;
    for (int k = 11; k < 16; k++) begin
      multiplier_choice[k] = '0;
    end
  end

  assign multiplicand = multiplicand_choice[instruction.multiplicand];
  assign multiplier = multiplier_choice[instruction.multiplier];
  assign subtract = instruction.subtract ^ (instruction.absolute & numerator_negative);

  multiply_accumulate mac (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (busy),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .subtract     (subtract),
    .clear        (instruction.clear),
    .accumulator  (accumulator)
  );

  // destination, three steps behind the instruction
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      destination_pipe <= '{default: TO_NONE};
    end else begin
      destination_pipe[0] <= instruction.destination;
      destination_pipe[1] <= destination_pipe[0];
      destination_pipe[2] <= destination_pipe[1];
    end
  end

  assign written = destination_pipe[2];
  assign written_positive = ~accumulator[ACCUMULATOR_WIDTH-1] & (|accumulator);

  // results
  for (genvar k = 0; k < 6; k++) begin : cofactor_register
    logic                             gated_clk;
    logic signed [COFACTOR_WIDTH-1:0] value;

    clock_gate gate (
      .clk       (clk),
      .enable    (written == destination_t'(TO_COFACTOR00 + 4'(k))),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= accumulator[COFACTOR_WIDTH-1:0];
    end

    assign cofactor[k] = value;
  end

  for (genvar k = 0; k < 3; k++) begin : weight_register
    logic                            gated_clk;
    logic signed [PRODUCT_WIDTH-1:0] value;

    clock_gate gate (
      .clk       (clk),
      .enable    (written == destination_t'(TO_WEIGHT0 + 4'(k))),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= accumulator[PRODUCT_WIDTH-1:0];
    end

    assign weight[k] = value;
  end

  clock_gate determinant_gate (
    .clk       (clk),
    .enable    (written == TO_DETERMINANT),
    .scan_en   (scan_en),
    .gated_clk (determinant_clk)
  );

  always_ff @(posedge determinant_clk) begin
    determinant <= accumulator[PRODUCT_WIDTH-1:0];
  end

  always_ff @(posedge clk) begin
    if (written == TO_DETERMINANT) begin
      determinant_positive <= written_positive;
    end
    if (written == TO_DENOMINATOR) begin
      denominator_positive <= written_positive;
    end
    if (written == TO_NUMERATOR_SIGN) begin
      numerator_negative <= accumulator[ACCUMULATOR_WIDTH-1];
    end
    if (written == TO_ENERGY_PRODUCT) begin
      energy_product_positive <= written_positive;
    end
    if (written == TO_FIT_PRODUCT) begin
      fit_product_positive <= written_positive;
    end
  end

  // offset division of |num| by den, then fraction division of P by Q
  assign compare = step == OFFSET_COMPARE_STEP || step == FRACTION_COMPARE_STEP;
  assign iterate = (step > OFFSET_COMPARE_STEP && step < RATIO_STEP) || (step > FRACTION_COMPARE_STEP && step < LAST_STEP);

  restoring_divider divider (
    .clk           (clk),
    .scan_en       (scan_en),
    .value         (accumulator),
    .load_dividend (written == TO_NUMERATOR_MAGNITUDE || written == TO_FIT_PRODUCT),
    .load_divisor  (written == TO_DENOMINATOR || written == TO_ENERGY_PRODUCT),
    .compare       (compare),
    .iterate       (iterate),
    .quotient      (quotient)
  );

  // the top bit of the ratio comes from the compare step and is set when |num| >= den
  always_ff @(posedge clk) begin
    if (step == RATIO_STEP) begin
      ratio <= quotient[15:0];
    end
  end

  // outcome
  assign fit_valid = determinant_positive & denominator_positive;
  assign offset_magnitude = {1'b0, ratio[14:0]};

  always_comb begin
    if (!fit_valid) begin
      offset_next = '0;
    end else if (ratio[15]) begin
      offset_next = numerator_negative ? 16'h8000 : 16'h7fff;
    end else if (numerator_negative) begin
      offset_next = -offset_magnitude;
    end else begin
      offset_next = offset_magnitude;
    end
  end

  always_comb begin
    if (!(determinant_positive & energy_product_positive & fit_product_positive)) begin
      fraction_next = '0;
    end else if (quotient[16]) begin
      fraction_next = 16'hffff;
    end else begin
      fraction_next = quotient[15:0];
    end
  end

  assign below_next = fit_valid & (fraction_next < floor);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= '0;
      fraction <= '0;
      saturated <= 1'b0;
      singular <= 1'b0;
      nonpositive <= 1'b0;
      below <= 1'b0;
      keep <= 1'b0;
    end else if (step == LAST_STEP) begin
      offset <= offset_next;
      fraction <= fraction_next;
      saturated <= fit_valid & ratio[15];
      singular <= ~determinant_positive;
      nonpositive <= determinant_positive & ~denominator_positive;
      below <= below_next;
      keep <= ~fit_valid | below_next | hold;
    end
  end

  assign flag = keep | saturated;
  assign set = {~offset[15], offset[14:10]};

endmodule
