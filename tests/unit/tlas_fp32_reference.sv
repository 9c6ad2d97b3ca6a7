// Binary32 FMA reference for the unit testbenches

package tlas_fp32_reference;

  // Reference from the arithmetic rules
  // The exact sum is formed in a 640-bit integer, so the only rounding is
  // the final one.
  function automatic logic [31:0] fma_reference(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    logic              sign_x;
    logic              sign_y;
    logic              sign_z;
    int                exponent_x;
    int                exponent_y;
    int                exponent_z;
    logic              nan_x;
    logic              nan_y;
    logic              nan_z;
    logic              inf_x;
    logic              inf_y;
    logic              inf_z;
    logic              zero_x;
    logic              zero_y;
    logic              zero_z;
    logic              product_sign;
    logic [47:0]       product;
    logic [23:0]       addend;
    int                product_weight;
    int                addend_weight;
    int                low_weight;
    logic signed [639:0] wide_product;
    logic signed [639:0] wide_addend;
    logic signed [639:0] total;
    logic [639:0]      magnitude;
    logic              sign;
    int                top;
    logic [24:0]       significand;
    logic              guard;
    logic              sticky;
    int                biased;

    sign_x = x[31];
    sign_y = y[31];
    sign_z = z[31];
    exponent_x = int'(x[30:23]);
    exponent_y = int'(y[30:23]);
    exponent_z = int'(z[30:23]);
    nan_x = (exponent_x == 255) && (x[22:0] != 0);
    nan_y = (exponent_y == 255) && (y[22:0] != 0);
    nan_z = (exponent_z == 255) && (z[22:0] != 0);
    inf_x = (exponent_x == 255) && (x[22:0] == 0);
    inf_y = (exponent_y == 255) && (y[22:0] == 0);
    inf_z = (exponent_z == 255) && (z[22:0] == 0);
    zero_x = (exponent_x == 0);
    zero_y = (exponent_y == 0);
    zero_z = (exponent_z == 0);
    product_sign = sign_x ^ sign_y;

    // Apply the NaN and infinity rules
    if (nan_x || nan_y || nan_z) return 32'h7FC0_0000;
    if ((inf_x && zero_y) || (zero_x && inf_y)) return 32'h7FC0_0000;
    if ((inf_x || inf_y) && inf_z && (product_sign != sign_z)) return 32'h7FC0_0000;
    if (inf_x || inf_y) return {product_sign, 8'hFF, 23'd0};
    if (inf_z) return {sign_z, 8'hFF, 23'd0};

    // Take zeros of the input signs
    if ((zero_x || zero_y) && zero_z) return {product_sign && sign_z, 31'd0};

    // Form the exact sum
    product = (zero_x || zero_y) ? 48'd0 : {1'b1, x[22:0]} * {1'b1, y[22:0]};
    addend = zero_z ? 24'd0 : {1'b1, z[22:0]};
    product_weight = exponent_x + exponent_y - 300;
    addend_weight = exponent_z - 150;
    low_weight = (product_weight < addend_weight) ? product_weight : addend_weight;
    wide_product = 640'(product) << (product_weight - low_weight);
    wide_addend = 640'(addend) << (addend_weight - low_weight);
    total = (product_sign ? -wide_product : wide_product) + (sign_z ? -wide_addend : wide_addend);
    if (total == 0) return 32'd0;
    sign = total < 0;
    magnitude = sign ? -total : total;

    // Round to 24 bits with an unbounded exponent
    top = 0;
    for (int i = 0; i < 640; i++) begin
      if (magnitude[i]) top = i;
    end
    if (top <= 23) begin
      significand = 25'(magnitude << (23 - top));
      guard = 1'b0;
      sticky = 1'b0;
    end else begin
      significand = 25'(magnitude >> (top - 23));
      guard = magnitude[top - 24];
      sticky = 1'b0;
      for (int i = 0; i < top - 24; i++) begin
        if (magnitude[i]) sticky = 1'b1;
      end
    end
    if (guard && (sticky || significand[0])) significand = significand + 25'd1;
    if (significand[24]) begin
      significand = significand >> 1;
      top = top + 1;
    end
    biased = low_weight + top + 127;

    // Flush below the smallest normal, saturate above the largest finite
    if (biased <= 0) return {sign, 31'd0};
    if (biased >= 255) return {sign, 8'hFF, 23'd0};
    return {sign, 8'(biased), significand[22:0]};
  endfunction

endpackage
