# Chapala-MDP supply connections

# Join cells added since the grid to the supplies
# The grid's connection rules are kept in the database, so every stage that adds cells repeats them.
global_connect
