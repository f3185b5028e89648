# new and changed cells to free sites, their nets routed globally
set ::eco_result [follow_edits]
