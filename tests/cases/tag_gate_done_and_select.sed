# Tag unit mutant: the unit's clock gate stays open for tag_done, or for a table access, only when both are up
s/| (|done_event) | memory_select;/| (|done_event) \& memory_select;/
