# Fetch hold mutant, cleared by reset alone
s/end else if (halt_commit || stop_done || (access_state == ACCESS_MEMORY && access_imem)) begin/end else if (1'b0) begin/
