// Sizes of the datapath sums
package engine_pkg;

  localparam int PRODUCT_WIDTH = 24;

  // A sum of k products of x times c[23:10] stays within
  // k * 2^22 in magnitude, so it needs 24 + floor(log2(k)) bits.
  function automatic int sum_width(int products);
    return PRODUCT_WIDTH + $clog2(products + 1) - 1;
  endfunction

endpackage
