# Fetch hold mutant, kept through memory accesses
s/end else if (halt_commit || stop_done || (access_state == ACCESS_MEMORY && access_imem)) begin/end else if (halt_commit || stop_done) begin/
