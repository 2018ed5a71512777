# Residency table mutant, resident bits written on every opening of the gate
s/end else if (apply) begin/end else if (1'b1) begin/
