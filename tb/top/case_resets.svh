// resets cases
