# ACTIVITY
set input_activity 0.1                ;# transitions per clock period at every input, propagated through the logic

# UPPER METALS
set upper_layers {M7 M8 M9}
set upper_sheet_resistance 0.4        ;# ohms a square, as sign-off takes them
