[tasks]
proof
fault

[options]
mode prove
depth 2

[engines]
smtbmc yices

[script]
proof: read_slang --top sched_calendar sched_calendar.sv sched_write_queue_box.sv
fault: read_slang --top sched_calendar -D CUT_FAULT sched_calendar.sv sched_write_queue_box.sv
prep -top sched_calendar

[files]
sched_calendar.sv
sched_write_queue_box.sv
