[tasks]
proof
fault

[options]
proof: mode prove
proof: depth 4
fault: mode bmc
fault: depth 12

[engines]
smtbmc yices

[script]
proof: read_slang --top sched_calendar sched_calendar.sv sched_write_queue_box.sv
fault: read_slang --top sched_calendar -D CUT_FAULT sched_calendar.sv sched_write_queue_box.sv
prep -top sched_calendar
setundef -zero -init

[files]
sched_calendar.sv
sched_write_queue_box.sv
