[tasks]
mutant
fault

[options]
mode prove
timeout 3600

[engines]
abc pdr

[script]
mutant: read_slang -D SYNTHESIS --top calendar_miter sched_calendar.sv sched_calendar_mutant.sv sched_write_queue.sv clock_gate_open.sv mutant_miter.sv
fault: read_slang -D SYNTHESIS -D STUCK_FAULT --top calendar_miter sched_calendar.sv sched_calendar_mutant.sv sched_write_queue.sv clock_gate_open.sv mutant_miter.sv
prep -top calendar_miter
flatten
memory_map
opt_clean
zinit -all

[files]
sched_calendar.sv
sched_calendar_mutant.sv
sched_write_queue.sv
clock_gate_open.sv
mutant_miter.sv
