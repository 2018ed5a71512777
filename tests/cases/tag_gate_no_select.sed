# Tag unit probe: the unit's clock gate no longer stays open for a table access alone
s/| (|done_event) | memory_select;/| (|done_event);/
