# ACTIVITY
set input_activity 0.1                ;# transitions per clock period at every input, propagated through the logic
