# COVERAGE AND MUTANTS
