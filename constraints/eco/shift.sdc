# Shift mode constraints of the interface ECO

# Shift budgets
# The ECO changes only functional budgets, so shift mode keeps the base file.
source constraints/shift.sdc
