// AHB-Lite slave response rules, seen from the bus
module ahb_lite_monitor (
  input  logic        hclk,
  input  logic        enable,
  input  int          print_limit,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata,
  output int          violations
);

  logic data_phase = 1'b0;
  logic data_read = 1'b0;
  logic error_first = 1'b0;

  initial violations = 0;

  function automatic void violation(input string message);
    violations++;
    if (violations <= print_limit)
      $display("[%0t] AHB-Lite: %s", $time, message);
  endfunction

  always @(posedge hclk) begin
    if (enable) begin
      if ($isunknown({hreadyout, hresp}))
        violation("hreadyout or hresp unknown");
      else begin
        // idle bus
        if (!data_phase && (!hreadyout || hresp))
          violation($sformatf("response outside a data phase (hreadyout %b, hresp %b)", hreadyout, hresp));

        // two-cycle ERROR
        if (error_first && !(hresp && hreadyout))
          violation("ERROR response without its second cycle");
        if (hresp && hreadyout && !error_first)
          violation("ERROR response without its first cycle (hreadyout low)");

        // bus reset: the master idles and the slave answers OKAY
        if (hresetn !== 1'b1 && hsel === 1'b1 && htrans[1] === 1'b1)
          violation("transfer presented while hresetn is low");
        if (hresetn !== 1'b1 && (!hreadyout || hresp))
          violation($sformatf("hresetn low, but hreadyout %b and hresp %b", hreadyout, hresp));

        // read data, and no unknown bit on it at any time
        if ($isunknown(hrdata))
          violation($sformatf("unknown hrdata %h%s", hrdata,
                              data_phase && data_read && hreadyout ? " in a read's last cycle" : ""));
      end
    end

    error_first <= enable && hresp === 1'b1 && hreadyout === 1'b0;

    // a reset ends every transfer
    if (!enable || hresetn !== 1'b1) begin
      data_phase <= 1'b0;
      data_read <= 1'b0;
    end
    else if (hready === 1'b1) begin
      data_phase <= hsel && htrans[1];
      data_read <= hsel && htrans[1] && !hwrite;
    end
  end

endmodule
