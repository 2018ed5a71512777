# Ring handshake mutant, link_alive raised on the first link edge out of reset
s/link_alive <= link_alive | ~core_ready_link;/link_alive <= link_alive | 1'b1;/
