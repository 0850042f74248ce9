# Reset sets the weight valid bit
/if (reset) begin/,/end else/s/weight_out_valid <= 1'b0;/weight_out_valid <= 1'b1;/
