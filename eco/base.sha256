6f609cd316d6d9e04de8985166cbc9cdb93d61a50caa74054dd7fe5364528a66  a_def
9bbd3a8a9c901453c7173576b68d32bcef64adad3ed55dfb20f9614a0c81e93c  a_gds
6f609cd316d6d9e04de8985166cbc9cdb93d61a50caa74054dd7fe5364528a66  b_def
9bbd3a8a9c901453c7173576b68d32bcef64adad3ed55dfb20f9614a0c81e93c  b_gds
