# Bad input for the absorb unit bench: its budget cut from 80 to 77 core
# cycles, below the 78 that the design takes, so the bench must fail.
s/if (worst > 80)/if (worst > 77)/
s/more than 80"/more than 77"/
